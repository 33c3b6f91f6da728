# ============================================================================
# ccs_top.resize: frozen top cells resized by the late change's round
# ============================================================================

# Repeaters of u_dispatcher.beat_data[59] towards u_eng1 and u_eng3. As
# BUFx2 they bring 170 to 221 ps of slew along the spine, which the
# partition's timing views do not charge to its input, and flat timing at
# SS missed by 1.0 ps on eco-6. BUFx4 fits the free sites beside each.
wire15823 BUFx4_ASAP7_75t_R
wire15822 BUFx4_ASAP7_75t_R
