# HOLD BUFFER SPACING
# Hold repair puts its buffers beside the input ports. On the west edge 1,024
# op_act pins stand within 50 um, and in run stc_core-03 the hold buffers filled
# an 8 um x 11 um corner of that stretch to 86% of its area; 34 of the 218
# violations left by detailed routing were there. Two sites of padding on each
# side of the buffers that hold repair uses spread them over more rows. The
# padding holds for every later detailed_placement in the session.
set_placement_padding -masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} -left 2 -right 2
