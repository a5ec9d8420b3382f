/^set "::so::activity(g_lane\\\[0\\\]\.u_lane\.slot_on_q\\\$_DFFE_PP0P_\.Q)"/d
