Chip top mutants: the three survivors
=====================================

The mutant check on the chip top passes, but three mutants of its draw survive
every bench run. Each was read against the RTL around it to find a stimulus
within the interface specification that carries it to a pin. None exists, so
no case was added and the bench is unchanged. The reasons stand in the case
list (``tests/cases/README.rst``).

Survivors
---------

The sign-off report names them as follows::

   survivor 2 (all): rtl/top/hop_engine.sv:145: u_hop_engine.host_write stuck at 0 as the condition
      of 'host_write ? 4'b0000 : (4'b0001 << host_hop_macro)', in the logic of u_hop_engine.hop_ram_read
   survivor 9 (all): rtl/modulator/burst_reader.sv:67: u_mod1.g_lane[1].u_lane.u_reader.fetch_valid[2]
      inverted as the condition of 'previous_word <= rd_data;'
   survivor 12 (all): rtl/top/burst_rx.sv:92: '!full' stuck at 1 in 'word_done && !full'

Survivor 2 makes a host write to a hop list write through the macro, so the
list's read register holds the written word. Its only readers, the hop engine
and the host read answer, take the register two cycles after their own read,
and a host write cannot fall between such a read and its take.

Survivor 9 loads the burst reader's previous word in every cycle except the
one in which a fetch lands. Because the burst SRAM's read register changes
only where a fetch lands (and once after a reset), the previous word agrees
with the design wherever its bits are used. Two fetches would have to land
in consecutive cycles to tell them apart, which the even slot lengths rule
out.

Survivor 12 writes a word into a full FIFO. The FIFO between the burst port
and the core never fills, because the core pops every word as soon as it
sees it and the port delivers at most one word every four ``bst_clk``
periods.

Probe
-----

To check these arguments on real traffic, a probe module was bound into the
RTL for one run of all six cases and then removed. It mirrors what each
mutant would hold next to the design's own registers, and counts where the
two differ and whether a reader ever takes the difference. All six runs
passed with the probe in place.

========================================================  ===========  =============
count, over all six cases                                 value        to expose
========================================================  ===========  =============
host writes to the hop lists                              224
hop engine takes, with a changed read register            0 of 175     > 0
host hop-list read answers, with a changed read register  0 of 56      > 0
read transfers that shift out a write's answer            0            > 0
fetches landing in consecutive cycles, per lane           0            > 0
fetches with a different previous word, 8PSK bits used    0            > 0
fetches with a different previous word, any               9
burst words                                               2,471
most words in the FIFO when a new word arrives            0            8 (full)
========================================================  ===========  =============

The nine fetches with a different previous word are the first fetch after
each of the mid-run resets in ``reset_traffic``, in three lanes. That fetch
is symbol 0 of the disabled first slot in GMSK, whose bit comes from the new
word alone. Each hop-list read register that a case writes differs from the
mutant's in 394 to 153,926 cycles of that case, so the mutant is active and
only never taken.

Results
-------

Both runs draw the same 30 + 20 mutants from the same RTL and the same six
bench runs.

=========================  ====================  ====================
figure                     before (sign-off)     after
=========================  ====================  ====================
all modules                27 of 30 (90%)        27 of 30 (90%)
control logic              20 of 20 (100%)       20 of 20 (100%)
proved equivalent          1                     1
survivors                  2, 9, 12              2, 9, 12
RTL simulation, six runs   3.4 s                 4.0 s
=========================  ====================  ====================

The bars are 85% and 70%. The bench still passes, in 10 s with its build.

Not checked
-----------

Only the default draw was run. The partition's own draw has two further
survivors (``ctx_regs.sv`` line 36 and ``ramp_shaper.sv`` line 47), which
were neither studied nor rerun here.
