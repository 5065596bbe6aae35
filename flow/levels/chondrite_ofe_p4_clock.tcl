# candidate branch chains away from the strip, offset from the mean at ff in ps
# at the mean at ff they stood up to 31 ps after it at ss and set the insertion delay
set far_gate_target_ps -10

# upper tree buffers whose loads span more than this in um are split
set branch_span_um 45

# gate copies more than this late after the mean at ss move up one level ("" moves none)
# on the 3:2 die (run 26) 91 copies moved, 28 of them onto one upper net with 70 to 94 fF over 80 um, whose farthest
# copy's clock pin saw 228.8 ps of slew; with the second level split, copies left on their leaves came 3.4 ps earlier
# at the tree stage than copies moved up and split again (run 27)
set late_gate_ps {}

# buffers of the gate tree's second level whose loads span more than this in um are split (0 splits none)
# run 26's east second-level net carried 16 copies of the level below over 90 um with 75 ps of slew; split, the tree
# stage read clk 297.9 ps and skew 49.4 ps at ss against 337.9 and 89.4 (run 27)
set upper_branch_span_um 45

# levels above its nearest leaf that feed each sram's own buffer
# two levels up, the srams were the earliest sinks of clk, 39 ps ahead of the mean at ss
set sram_clock_levels 1

# a round of delay buffers for the gate copies more than this far ahead of the mean at ss, for each entry
# the left path's state copies stood up to 34 ps ahead of the mean
set gate_balance_ps {15}
