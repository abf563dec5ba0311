* sg13g2_IOPadOut16mA at the $corner corner into $load_pf pF

* Kit models of the corner
.lib $models/cornerMOSlv.lib $mos
.lib $models/cornerMOShv.lib $mos
.lib $models/cornerRES.lib $res
.lib $diode_lib $dio
.include $netlist
.temp $temperature

* Supplies
Vvdd vdd 0 $vdd
Vvss vss 0 0
Viovdd iovdd 0 $iovdd
Viovss iovss 0 0

* Core-side input, one rising and one falling ramp of the given slews
Vc2p c2p 0 PWL(0 0 ${rise_start}n 0 ${rise_end}n $vdd ${fall_start}n $vdd ${fall_end}n 0)

* Pad and board load
Xpad vss vdd iovss iovdd c2p pad sg13g2_IOPadOut16mA
Cload pad 0 ${load_pf}p

.control
set num_threads=1
tran ${step}p ${stop}n
meas tran rise_delay trig v(c2p) val=$input_rise rise=1 targ v(pad) val=$output_rise rise=1
meas tran fall_delay trig v(c2p) val=$input_fall fall=1 targ v(pad) val=$output_fall fall=1
meas tran rise_slew trig v(pad) val=$slew_low_rise rise=1 targ v(pad) val=$slew_high_rise rise=1
meas tran fall_slew trig v(pad) val=$slew_high_fall fall=1 targ v(pad) val=$slew_low_fall fall=1
let iovdd_current = -i(Viovdd)
let iovss_current = i(Viovss)
meas tran rise_iovdd_peak max iovdd_current from=${rise_start}n to=${fall_start}n
meas tran fall_iovss_peak max iovss_current from=${fall_start}n to=${stop}n
.endc

.end
