# three paths, eight macros

# frozen outline, from the rtl freeze netlist at 50% starting utilization (4,305 sites by 574 rows)
set frozen_width 232.470
set frozen_height 154.980

# macro sandwiches: path instance, channel width in um, and the core edge that it is packed against
set sandwiches {
    {u_path_u 36.0 west}
    {u_path_ur 36.0 east}
}

# flow output pins over this share of the centre's width, from its west side
set flow_span {0.5 1.0}
