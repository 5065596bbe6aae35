# candidate branch chains away from the strip, offset from the mean at ff in ps
set far_gate_target_ps 0

# upper tree buffers whose loads span more than this in um are split
set branch_span_um 45

# gate copies more than this late after the mean at ss move up one level ("" moves none)
set late_gate_ps 15

# buffers of the gate tree's second level whose loads span more than this in um are split (0 splits none)
set upper_branch_span_um 0

# levels above its nearest leaf that feed each sram's own buffer
set sram_clock_levels 2

# a round of delay buffers for the gate copies more than this far ahead of the mean at ss, for each entry
set gate_balance_ps {}
