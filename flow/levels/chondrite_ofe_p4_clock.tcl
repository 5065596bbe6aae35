# candidate branch chains away from the strip, offset from the mean at ff in ps
# at the mean at ff they stood up to 31 ps after it at ss and set the insertion delay
set far_gate_target_ps -10

# upper tree buffers whose loads span more than this in um are split
set branch_span_um 45

# levels above its nearest leaf that feed each sram's own buffer
# two levels up, the srams were the earliest sinks of clk, 39 ps ahead of the mean at ss
set sram_clock_levels 1

# a round of delay buffers for the gate copies more than this far ahead of the mean at ss, for each entry
# the left path's state copies stood up to 34 ps ahead of the mean
set gate_balance_ps {15}
