# four paths, twelve macros

# frozen outline, from the first four-path netlist at 50% starting utilization: a 3:2 die 5,149 sites wide,
# around a core of 5,069 sites by 670 rows
set frozen_die_width 278.046
set frozen_die_height 185.380

# macro sandwiches: path instance, channel width in um, and the core edge that it is packed against
# ul is about a fifth larger than u, so its channel is wider to hold the same density
set sandwiches {
    {gen_up_left.u_path_ul 42.0 west}
    {u_path_u 36.0 west}
    {u_path_ur 36.0 east}
}

# flow output pins over the whole centre, which is about half as wide as the released level's
set flow_span {0.0 1.0}
