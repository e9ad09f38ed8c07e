# Sign-off and the chip's timer take each input of a gate on its own, also where two inputs
# share a net, so the models are written the same way. The router's default times such inputs
# as switching together, which made the APB hold arcs up to 20 ps stricter than sign-off's.
set_joint_inputs 0
