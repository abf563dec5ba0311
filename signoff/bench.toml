# Bench coverage exclusions

[[coverage.exclude]]
module = "c0_rom"
text = ["default: data = 12'd0;"]
reason = "the pulse shaper addresses the C0 table at m + 16 k, which is at most 79"

[[coverage.exclude]]
module = "nco_mixer"
text = ["end else if (total > 18'sd32767) begin", "end else if (total < -18'sd32768) begin"]
reason = "a lane's mixer output stays below 22,700 in magnitude, from a C0 tap sum of at most 3,257, constellation points of 127.3, a CIC gain of 225/32, a ramp and power gain of at most 65,280/65,536 and an NCO vector of 16,383.6/16,384"
