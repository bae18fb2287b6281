# Gate inputs that carry one signal are timed one by one, as the sign-off
# timer does. Timed as switching together, their early edges came up to 18 ps
# sooner at SS, and the views' hold checks stood above the block's own.
set_joint_inputs 0
