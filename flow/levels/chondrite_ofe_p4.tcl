# four paths, twelve macros

# frozen outline, from the first four-path netlist at 50% starting utilization (5,051 sites by 673 rows)
set frozen_width 272.754
set frozen_height 181.710

# macro sandwiches: path instance, channel width in um, and the core edge that it is packed against
# ul is about a fifth larger than u, so its channel is wider to hold the same density
set sandwiches {
    {gen_up_left.u_path_ul 42.0 west}
    {u_path_u 36.0 west}
    {u_path_ur 36.0 east}
}

# flow output pins over the whole centre, which is about half as wide as the released level's
set flow_span {0.0 1.0}
