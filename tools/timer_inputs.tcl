# Router timer, gate inputs

# Time the inputs of a gate that carry one signal one by one
# The router otherwise times them as switching together, which hastens early edges by up to
# 14 ps at FF. Sign-off's timer takes them one by one, so hold repair padded paths that
# sign-off finds met.
set_joint_inputs 0
