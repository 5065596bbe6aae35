# three paths, eight macros

# frozen outline, from the rtl freeze netlist at 50% starting utilization: a 3:2 die 4,405 sites wide,
# around a core of 4,325 sites by 571 rows
set frozen_die_width 237.870
set frozen_die_height 158.577

# macro sandwiches: path instance, channel width in um, and the core edge that it is packed against
set sandwiches {
    {u_path_u 36.0 west}
    {u_path_ur 36.0 east}
}

# flow output pins over this share of the centre's width, from its west side
set flow_span {0.5 1.0}
