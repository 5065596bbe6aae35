# candidate branch chains away from the strip, offset from the mean at ff in ps
set far_gate_target_ps 0

# upper tree buffers whose loads span more than this in um are split
set branch_span_um 45

# levels above its nearest leaf that feed each sram's own buffer
set sram_clock_levels 2

# a round of delay buffers for the gate copies more than this far ahead of the mean at ss, for each entry
set gate_balance_ps {}
