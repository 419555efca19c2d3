# HOOKS OF THE VIEW WRITER
# Sourced by the timing views' script alone, so that a change here redoes the views and no layout
# stage.

# Timing views read gates as the sign-off's timer does. laypnr times the inputs of a gate that
# carry one signal as switching together (set_joint_inputs 1, its default), and openroad one by
# one. Synthesis ties the spare inputs of AO and OA cells to a used one, so the views read such
# gates slower in setup and faster in hold than the sign-off. In release 1.3 that put the
# partition's half_rst setup 4.5 ps and its head_pop hold 13.2 ps below the routed layout at SS,
# through an AO33x2 and an OA331x1 with two inputs on one net; with one by one both read within
# 0.5 ps.
proc time_gate_inputs_singly {} {
  set_joint_inputs 0
}
