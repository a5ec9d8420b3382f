unit,bank,bits,enable_fraction,load_when,enable_net,enable_pin,enable_toggle_rate,clock_mhz,clock_pin_mw,leaf_mw,clock_mw,clock_share_pct,mux_mw,gate_mw,saving_mw,behind_gate,gate,reason,registers
g_lane[0].u_lane,"g_lane[0].u_lane.u_control.{pending_f_q,pending_r_q,pending_reload_q,+1}",392,0.0000,low,n_so145364,remap50769.Y,0.0000,128.0000,1.0689,0.5726,1.6414,2.7649,0.0001,0.0019,1.6396,,yes,,g_lane[0].u_lane.u_control.pending_f_q g_lane[0].u_lane.u_control.pending_r_q g_lane[0].u_lane.u_control.pending_reload_q g_lane[0].u_lane.u_control.pending_track_q
g_lane[0].u_lane,"g_lane[0].u_lane.u_cic.{integrator1_i_q,integrator1_q_q}",480,1.0000,high,n_so119028,g_lane[0].u_lane.stage_valid_q[3]$_DFF_PP0_.Q,0.0000,128.0000,1.3254,0.7279,2.0534,3.4587,0.3516,0.0038,0.3477,,no,enable on more than half the clocks,g_lane[0].u_lane.u_cic.integrator1_i_q g_lane[0].u_lane.u_cic.integrator1_q_q
g_lane[0].u_lane,"g_lane[0].u_lane.u_cic.{integrator2_i_q,integrator2_q_q}",416,1.0000,high,n_so119030,g_lane[0].u_lane.stage_valid_q[4]$_DFF_PP0_.Q,0.0000,128.0000,1.1479,0.6227,1.7706,2.9825,0.3011,0.0038,0.2973,,no,enable on more than half the clocks,g_lane[0].u_lane.u_cic.integrator2_i_q g_lane[0].u_lane.u_cic.integrator2_q_q
g_lane[0].u_lane,"g_lane[0].u_lane.u_cic.{integrator3_i_q,integrator3_q_q}",360,1.0000,high,n_so119032,g_lane[0].u_lane.stage_valid_q[5]$_DFF_PP0_.Q,0.0000,128.0000,0.9925,0.5584,1.5508,2.6123,0.2668,0.0038,0.2630,,no,enable on more than half the clocks,g_lane[0].u_lane.u_cic.integrator3_i_q g_lane[0].u_lane.u_cic.integrator3_q_q
g_lane[0].u_lane,"g_lane[0].u_lane.u_nco.{cos_head_q,cos_magnitude_q,cos_negative_q,+6}",224,1.0000,low,n_so3098,_093887_.X,0.0000,128.0000,0.6172,0.3379,0.9551,1.6088,0.1197,0.0038,0.1159,,no,enable on more than half the clocks,g_lane[0].u_lane.u_nco.cos_head_q g_lane[0].u_lane.u_nco.cos_magnitude_q g_lane[0].u_lane.u_nco.cos_negative_q g_lane[0].u_lane.u_nco.cos_signed_q g_lane[0].u_lane.u_nco.phase_q g_lane[0].u_lane.u_nco.sin_head_q g_lane[0].u_lane.u_nco.sin_magnitude_q g_lane[0].u_lane.u_nco.sin_negative_q g_lane[0].u_lane.u_nco.sin_signed_q
g_lane[0].u_lane,"g_lane[0].u_lane.{sample_i_q,sample_q_q}",32,0.2500,high,n_so131644,north_valid$_DFF_PP0_.Q,64000000.0000,128.0000,0.0882,0.0500,0.1382,0.2328,0.0049,0.0024,0.1061,,yes,,g_lane[0].u_lane.sample_i_q g_lane[0].u_lane.sample_q_q
g_lane[0].u_lane,g_lane[0].u_lane.u_control.tag_q,24,0.0001,low,n_so64595,_140236_.Y,15625.0000,128.0000,0.0652,0.0337,0.0989,0.1666,0.0000,0.0019,0.0970,,yes,,g_lane[0].u_lane.u_control.tag_q
g_lane[0].u_lane,"g_lane[0].u_lane.{u_control.count_q,u_control.first_q,u_control.fresh_q,+8}",580,1.0000,high,n_so118613,g_lane[0].u_lane.slot_on_q$_DFFE_PP0P_.Q,0.0000,128.0000,1.5871,0.8444,2.4315,4.0956,0.0519,0.0038,0.0481,,no,enable on more than half the clocks,g_lane[0].u_lane.u_control.count_q g_lane[0].u_lane.u_control.first_q g_lane[0].u_lane.u_control.fresh_q g_lane[0].u_lane.u_control.limit_q g_lane[0].u_lane.u_control.num_q g_lane[0].u_lane.u_control.point_q g_lane[0].u_lane.u_control.shift_q g_lane[0].u_lane.u_control.tag_valid_q g_lane[0].u_lane.u_control.track_q g_lane[0].u_lane.u_nco.frequency_q g_lane[0].u_lane.u_nco.rate_q
g_lane[0].u_lane,g_lane[0].u_lane.u_capture.read_slot_q,2,0.0001,low,n_so65143,_140694_.Y,15625.0000,128.0000,0.0054,0.0031,0.0085,0.0143,0.0000,0.0019,0.0066,,no,fewer than 8 bits,g_lane[0].u_lane.u_capture.read_slot_q
g_lane[0].u_lane,g_lane[0].u_lane.u_control.any_q,1,0.2500,low,n_so46153,_126223_.X,64000000.0000,128.0000,0.0027,0.0014,0.0041,0.0070,0.0000,0.0024,0.0007,,no,fewer than 8 bits,g_lane[0].u_lane.u_control.any_q
g_lane[0].u_lane,g_lane[0].u_lane.u_capture.read_word_q,1,1.0000,high,n_so146585,u_sample_regs.run$_DFF_PP0_.Q,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0038,-0.0038,,no,fewer than 8 bits,g_lane[0].u_lane.u_capture.read_word_q
g_lane[1].u_lane,"g_lane[1].u_lane.u_control.{pending_f_q,pending_r_q,pending_reload_q,+1}",392,0.0000,low,n_so146588,remap49108.Y,0.0000,128.0000,1.0688,0.5844,1.6532,2.7848,0.0001,0.0019,1.6514,,yes,,g_lane[1].u_lane.u_control.pending_f_q g_lane[1].u_lane.u_control.pending_r_q g_lane[1].u_lane.u_control.pending_reload_q g_lane[1].u_lane.u_control.pending_track_q
g_lane[1].u_lane,"g_lane[1].u_lane.u_cic.{integrator1_i_q,integrator1_q_q}",480,1.0000,high,n_so124151,g_lane[1].u_lane.stage_valid_q[3]$_DFF_PP0_.Q,0.0000,128.0000,1.3202,0.7087,2.0290,3.4177,0.3981,0.0038,0.3943,,no,enable on more than half the clocks,g_lane[1].u_lane.u_cic.integrator1_i_q g_lane[1].u_lane.u_cic.integrator1_q_q
g_lane[1].u_lane,"g_lane[1].u_lane.u_cic.{integrator2_i_q,integrator2_q_q}",416,1.0000,high,n_so125461,g_lane[1].u_lane.stage_valid_q[4]$_DFF_PP0_.Q,0.0000,128.0000,1.1440,0.6132,1.7572,2.9599,0.3246,0.0038,0.3208,,no,enable on more than half the clocks,g_lane[1].u_lane.u_cic.integrator2_i_q g_lane[1].u_lane.u_cic.integrator2_q_q
g_lane[1].u_lane,"g_lane[1].u_lane.u_cic.{integrator3_i_q,integrator3_q_q}",360,1.0000,high,n_so118068,g_lane[1].u_lane.stage_valid_q[5]$_DFF_PP0_.Q,0.0000,128.0000,0.9915,0.5537,1.5452,2.6029,0.2701,0.0038,0.2663,,no,enable on more than half the clocks,g_lane[1].u_lane.u_cic.integrator3_i_q g_lane[1].u_lane.u_cic.integrator3_q_q
g_lane[1].u_lane,"g_lane[1].u_lane.u_nco.{cos_head_q,cos_magnitude_q,cos_signed_q,+5}",207,1.0000,high,n_so141115,remap43181.Y,0.0000,128.0000,0.5704,0.3204,0.8908,1.5005,0.1252,0.0038,0.1214,,no,enable on more than half the clocks,g_lane[1].u_lane.u_nco.cos_head_q g_lane[1].u_lane.u_nco.cos_magnitude_q g_lane[1].u_lane.u_nco.cos_signed_q g_lane[1].u_lane.u_nco.phase_q g_lane[1].u_lane.u_nco.sin_head_q g_lane[1].u_lane.u_nco.sin_magnitude_q g_lane[1].u_lane.u_nco.sin_negative_q g_lane[1].u_lane.u_nco.sin_signed_q
g_lane[1].u_lane,"g_lane[1].u_lane.{sample_i_q,sample_q_q}",32,0.2500,high,n_so131644,north_valid$_DFF_PP0_.Q,64000000.0000,128.0000,0.0882,0.0515,0.1396,0.2352,0.0039,0.0024,0.1063,,yes,,g_lane[1].u_lane.sample_i_q g_lane[1].u_lane.sample_q_q
g_lane[1].u_lane,g_lane[1].u_lane.u_control.tag_q,24,0.0001,low,n_so78250,_151586_.Y,15625.0000,128.0000,0.0653,0.0329,0.0981,0.1653,0.0000,0.0019,0.0962,,yes,,g_lane[1].u_lane.u_control.tag_q
g_lane[1].u_lane,"g_lane[1].u_lane.{u_control.count_q,u_control.first_q,u_control.fresh_q,+8}",580,1.0000,high,n_so125115,g_lane[1].u_lane.slot_on_q$_DFFE_PP0P_.Q,0.0000,128.0000,1.5871,0.8566,2.4437,4.1162,0.0422,0.0038,0.0383,,no,enable on more than half the clocks,g_lane[1].u_lane.u_control.count_q g_lane[1].u_lane.u_control.first_q g_lane[1].u_lane.u_control.fresh_q g_lane[1].u_lane.u_control.limit_q g_lane[1].u_lane.u_control.num_q g_lane[1].u_lane.u_control.point_q g_lane[1].u_lane.u_control.shift_q g_lane[1].u_lane.u_control.tag_valid_q g_lane[1].u_lane.u_control.track_q g_lane[1].u_lane.u_nco.frequency_q g_lane[1].u_lane.u_nco.rate_q
g_lane[1].u_lane,g_lane[1].u_lane.u_capture.read_slot_q,2,0.0001,low,n_so64681,_140303_.Y,15625.0000,128.0000,0.0054,0.0028,0.0083,0.0139,0.0000,0.0019,0.0064,,no,fewer than 8 bits,g_lane[1].u_lane.u_capture.read_slot_q
g_lane[1].u_lane,g_lane[1].u_lane.u_control.any_q,1,0.2500,high,n_so66347,_141605_.Y,64000000.0000,128.0000,0.0027,0.0015,0.0042,0.0070,0.0000,0.0024,0.0008,,no,fewer than 8 bits,g_lane[1].u_lane.u_control.any_q
g_lane[1].u_lane,g_lane[1].u_lane.u_nco.phase_q,1,1.0000,low,n_so40285,_122363_.Y,0.0000,128.0000,0.0028,0.0013,0.0041,0.0069,0.0000,0.0038,-0.0038,,no,fewer than 8 bits,g_lane[1].u_lane.u_nco.phase_q
g_lane[1].u_lane,g_lane[1].u_lane.u_capture.read_word_q,1,1.0000,high,n_so146585,u_sample_regs.run$_DFF_PP0_.Q,0.0000,128.0000,0.0027,0.0015,0.0042,0.0070,0.0000,0.0038,-0.0038,,no,fewer than 8 bits,g_lane[1].u_lane.u_capture.read_word_q
g_lane[2].u_lane,"g_lane[2].u_lane.u_control.{pending_f_q,pending_r_q,pending_reload_q,+1}",392,0.0000,low,n_so66356,_141611_.Y,0.0000,128.0000,1.0689,0.5676,1.6365,2.7566,0.0001,0.0019,1.6347,,yes,,g_lane[2].u_lane.u_control.pending_f_q g_lane[2].u_lane.u_control.pending_r_q g_lane[2].u_lane.u_control.pending_reload_q g_lane[2].u_lane.u_control.pending_track_q
g_lane[2].u_lane,"g_lane[2].u_lane.u_cic.{integrator1_i_q,integrator1_q_q}",480,1.0000,high,n_so131650,g_lane[2].u_lane.stage_valid_q[3]$_DFF_PP0_.Q,0.0000,128.0000,1.3271,0.6981,2.0251,3.4112,0.3504,0.0038,0.3466,,no,enable on more than half the clocks,g_lane[2].u_lane.u_cic.integrator1_i_q g_lane[2].u_lane.u_cic.integrator1_q_q
g_lane[2].u_lane,"g_lane[2].u_lane.u_cic.{integrator3_i_q,integrator3_q_q}",360,1.0000,high,n_so131654,g_lane[2].u_lane.stage_valid_q[5]$_DFF_PP0_.Q,0.0000,128.0000,0.9944,0.5378,1.5322,2.5810,0.2396,0.0038,0.2358,,no,enable on more than half the clocks,g_lane[2].u_lane.u_cic.integrator3_i_q g_lane[2].u_lane.u_cic.integrator3_q_q
g_lane[2].u_lane,"g_lane[2].u_lane.u_cic.{integrator2_i_q,integrator2_q_q}",416,1.0000,high,n_so131652,g_lane[2].u_lane.stage_valid_q[4]$_DFF_PP0_.Q,0.0000,128.0000,1.1520,0.6165,1.7685,2.9790,0.2338,0.0038,0.2300,,no,enable on more than half the clocks,g_lane[2].u_lane.u_cic.integrator2_i_q g_lane[2].u_lane.u_cic.integrator2_q_q
g_lane[2].u_lane,"g_lane[2].u_lane.u_nco.{cos_head_q,cos_magnitude_q,cos_negative_q,+6}",203,1.0000,high,n_so41769,_123316_.Y,0.0000,128.0000,0.5594,0.3178,0.8772,1.4776,0.1119,0.0038,0.1081,,no,enable on more than half the clocks,g_lane[2].u_lane.u_nco.cos_head_q g_lane[2].u_lane.u_nco.cos_magnitude_q g_lane[2].u_lane.u_nco.cos_negative_q g_lane[2].u_lane.u_nco.cos_signed_q g_lane[2].u_lane.u_nco.phase_q g_lane[2].u_lane.u_nco.sin_head_q g_lane[2].u_lane.u_nco.sin_magnitude_q g_lane[2].u_lane.u_nco.sin_negative_q g_lane[2].u_lane.u_nco.sin_signed_q
g_lane[2].u_lane,"g_lane[2].u_lane.{sample_i_q,sample_q_q}",32,0.2500,high,n_so35468,south_valid$_DFF_PP0_.Q,64000000.0000,128.0000,0.0882,0.0487,0.1368,0.2305,0.0072,0.0024,0.1074,,yes,,g_lane[2].u_lane.sample_i_q g_lane[2].u_lane.sample_q_q
g_lane[2].u_lane,g_lane[2].u_lane.u_control.tag_q,24,0.0001,low,n_so64599,_140245_.Y,15625.0000,128.0000,0.0653,0.0329,0.0982,0.1655,0.0000,0.0019,0.0963,,yes,,g_lane[2].u_lane.u_control.tag_q
g_lane[2].u_lane,"g_lane[2].u_lane.{u_control.count_q,u_control.first_q,u_control.fresh_q,+8}",580,1.0000,high,n_so131331,g_lane[2].u_lane.slot_on_q$_DFFE_PP0P_.Q,0.0000,128.0000,1.5872,0.8530,2.4402,4.1103,0.0494,0.0038,0.0456,,no,enable on more than half the clocks,g_lane[2].u_lane.u_control.count_q g_lane[2].u_lane.u_control.first_q g_lane[2].u_lane.u_control.fresh_q g_lane[2].u_lane.u_control.limit_q g_lane[2].u_lane.u_control.num_q g_lane[2].u_lane.u_control.point_q g_lane[2].u_lane.u_control.shift_q g_lane[2].u_lane.u_control.tag_valid_q g_lane[2].u_lane.u_control.track_q g_lane[2].u_lane.u_nco.frequency_q g_lane[2].u_lane.u_nco.rate_q
g_lane[2].u_lane,g_lane[2].u_lane.u_capture.read_slot_q,2,0.0001,low,n_so65157,_140705_.Y,15625.0000,128.0000,0.0054,0.0034,0.0088,0.0149,0.0000,0.0019,0.0069,,no,fewer than 8 bits,g_lane[2].u_lane.u_capture.read_slot_q
g_lane[2].u_lane,g_lane[2].u_lane.u_control.any_q,1,0.2500,high,n_so46044,_126137_.Y,64000000.0000,128.0000,0.0027,0.0015,0.0042,0.0071,0.0000,0.0024,0.0008,,no,fewer than 8 bits,g_lane[2].u_lane.u_control.any_q
g_lane[2].u_lane,g_lane[2].u_lane.u_capture.read_word_q,1,1.0000,high,n_so146585,u_sample_regs.run$_DFF_PP0_.Q,0.0000,128.0000,0.0027,0.0015,0.0042,0.0070,0.0000,0.0038,-0.0038,,no,fewer than 8 bits,g_lane[2].u_lane.u_capture.read_word_q
u_config_cdc,u_config_cdc.request_held,58,0.0000,high,n_so76229,_149919_.Y,3906.2500,100.0000,0.1233,0.1397,0.2630,0.4430,0.0000,0.0015,0.2615,,no,clock-domain crossing,u_config_cdc.request_held
u_config_cdc,u_config_cdc.target_request,58,0.0000,low,n_so38733,_121152_.X,3906.2500,128.0000,0.1579,0.0884,0.2463,0.4148,0.0000,0.0019,0.2444,,no,clock-domain crossing,u_config_cdc.target_request
u_config_cdc,u_config_cdc.response_held,32,0.0000,high,n_so38582,_121008_.X,3906.2500,128.0000,0.0871,0.0616,0.1487,0.2505,0.0000,0.0019,0.1468,,no,clock-domain crossing,u_config_cdc.response_held
u_detector,u_detector.word,64,0.0414,high,n_so53648,_130890_.Y,10599600.0000,12.0938,0.0165,0.0093,0.0258,0.0434,0.0013,0.0002,0.0258,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.word
u_detector,"u_detector.{tr_ctx,tr_offset,tr_p0,+2}",52,0.0000,low,n_so55633,_132501_.Y,0.0000,12.0938,0.0133,0.0073,0.0206,0.0348,0.0000,0.0002,0.0205,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.tr_ctx u_detector.tr_offset u_detector.tr_p0 u_detector.tr_pm u_detector.tr_pp
u_detector,"u_detector.{pass_ctx,pass_pair,sr_floor}",23,0.0000,low,n_so55914,_132629_.Y,0.0000,12.0938,0.0059,0.0058,0.0117,0.0197,0.0000,0.0002,0.0115,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.pass_ctx u_detector.pass_pair u_detector.sr_floor
u_detector,u_detector.floor_sum,24,0.0000,high,n_so17686,u_detector.addend_valid$_DFF_PP0_.Q,0.0000,12.0938,0.0062,0.0044,0.0105,0.0178,0.0000,0.0002,0.0104,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.floor_sum
u_detector,u_detector.pass_threshold,24,0.0000,high,n_so54283,u_detector.floor_ready$_DFF_PP0_.Q,0.0000,12.0938,0.0062,0.0041,0.0102,0.0172,0.0000,0.0002,0.0101,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.pass_threshold
u_detector,"u_detector.u_top4.{entry_bin,entry_sum}",24,0.0000,high,n_so96726,remap44093.Y,0.0000,12.0938,0.0062,0.0035,0.0096,0.0162,0.0000,0.0002,0.0095,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.u_top4.entry_bin u_detector.u_top4.entry_sum
u_detector,u_detector.track_threshold,21,0.0000,high,n_so16098,u_detector.floor_track$_DFFE_PP_.Q,0.0000,12.0938,0.0054,0.0033,0.0087,0.0147,0.0000,0.0002,0.0086,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.track_threshold
u_detector,"u_detector.{best_bin,previous_p13}",21,0.0000,low,n_so18000,_106523_.Y,0.0000,12.0938,0.0054,0.0031,0.0085,0.0144,0.0000,0.0002,0.0084,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.best_bin u_detector.previous_p13
u_detector,"u_detector.u_top4.{entry_bin,entry_sum}",21,0.0000,high,n_so84316,_156560_.Y,0.0000,12.0938,0.0054,0.0031,0.0085,0.0144,0.0000,0.0002,0.0084,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.u_top4.entry_bin u_detector.u_top4.entry_sum
u_detector,"u_detector.u_top4.{entry_bin,entry_sum}",17,0.0000,low,n_so146840,remap51197.Y,0.0000,12.0938,0.0044,0.0023,0.0067,0.0113,0.0000,0.0002,0.0065,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.u_top4.entry_bin u_detector.u_top4.entry_sum
u_detector,u_detector.first_p13,13,0.0000,high,n_so55017,_132022_.Y,0.0000,12.0938,0.0033,0.0020,0.0053,0.0089,0.0000,0.0002,0.0051,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.first_p13
u_detector,u_detector.best_p0,13,0.0000,high,n_so95302,_165922_.Y,0.0000,12.0938,0.0033,0.0019,0.0053,0.0089,0.0000,0.0002,0.0051,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.best_p0
u_detector,u_detector.best_pp,13,0.0000,low,n_so95728,_166273_.Y,0.0000,12.0938,0.0033,0.0019,0.0052,0.0088,0.0000,0.0002,0.0050,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.best_pp
u_detector,u_detector.best_pm,13,0.0000,high,n_so95709,_166253_.Y,0.0000,12.0938,0.0033,0.0018,0.0052,0.0087,0.0000,0.0002,0.0050,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.best_pm
u_detector,"u_detector.u_top4.{entry_bin,entry_sum}",12,0.0000,low,n_so145940,remap51224.Y,0.0000,12.0938,0.0031,0.0019,0.0050,0.0084,0.0000,0.0002,0.0048,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.u_top4.entry_bin u_detector.u_top4.entry_sum
u_detector,u_detector.u_top4.entry_sum,12,0.0000,high,n_so96601,_166994_.X,0.0000,12.0938,0.0031,0.0016,0.0047,0.0078,0.0000,0.0002,0.0045,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.u_top4.entry_sum
u_detector,u_detector.u_top4.entry_sum,6,0.0000,high,n_so146854,remap49698.Y,0.0000,12.0938,0.0015,0.0011,0.0026,0.0044,0.0000,0.0002,0.0024,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.u_top4.entry_sum
u_detector,"u_detector.{floor_ctx,floor_track}",6,0.0000,low,n_so16193,_105103_.Y,0.0000,12.0938,0.0015,0.0009,0.0024,0.0041,0.0000,0.0002,0.0022,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.floor_ctx u_detector.floor_track
u_detector,u_detector.tr_above,1,0.0000,high,n_so139477,u_detector.track_compare$_DFF_PP0_.Q,0.0000,12.0938,0.0003,0.0001,0.0004,0.0007,0.0000,0.0002,0.0002,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.tr_above
u_detector,u_detector.u_top4.entry_sum,1,1.0000,high,n_so144515,remap51176.Y,0.0000,12.0938,0.0003,0.0001,0.0004,0.0006,0.0000,0.0004,-0.0004,u_detector.u_det_gate.u_cell,no,behind an RTL clock gate,u_detector.u_top4.entry_sum
u_host,u_host.hrdata_q,32,0.0000,low,n_so89492,_160840_.X,3906.2500,100.0000,0.0680,0.0707,0.1387,0.2337,0.0000,0.0015,0.1372,,no,input logic changed by the leaky change,u_host.hrdata_q
u_host,"u_host.{address_word_q,write_q}",11,0.0000,high,n_so8414,_099023_.X,3906.2500,100.0000,0.0235,0.0227,0.0462,0.0779,0.0000,0.0015,0.0447,,yes,,u_host.address_word_q u_host.write_q
u_host,u_host.irq_enable,7,0.0000,high,n_so36692,_119575_.X,0.0000,100.0000,0.0149,0.0149,0.0298,0.0501,0.0000,0.0015,0.0283,,no,fewer than 8 bits,u_host.irq_enable
u_host,u_host.state,3,0.0000,low,n_so89448,_160799_.Y,7812.5000,100.0000,0.0064,0.0054,0.0118,0.0199,0.0000,0.0015,0.0103,,no,fewer than 8 bits,u_host.state
u_ionogram,u_ionogram.row_ctx_q,40,0.0000,low,n_so94945,_165563_.Y,0.0000,128.0000,0.1087,0.0619,0.1705,0.2872,0.0000,0.0019,0.1686,,yes,,u_ionogram.row_ctx_q
u_ionogram,"u_ionogram.{stage0_half_q,stage0_last_q,stage0_link_q,+2}",33,0.0000,high,n_so103344,remap49438.Y,0.0000,128.0000,0.0896,0.0516,0.1413,0.2380,0.0026,0.0019,0.1420,,yes,,u_ionogram.stage0_half_q u_ionogram.stage0_last_q u_ionogram.stage0_link_q u_ionogram.stage0_power_q u_ionogram.stage0_word_q
u_ionogram,u_ionogram.wf_data,21,0.0000,high,n_so106198,_175738_.X,0.0000,128.0000,0.0570,0.0349,0.0919,0.1548,0.0000,0.0019,0.0900,,yes,,u_ionogram.wf_data
u_ionogram,"u_ionogram.{drain_bin_q,wf_last_q}",10,0.0000,low,n_so109185,_178494_.Y,0.0000,128.0000,0.0272,0.0194,0.0466,0.0785,0.0000,0.0019,0.0447,,yes,,u_ionogram.drain_bin_q u_ionogram.wf_last_q
u_ionogram,"u_ionogram.{frame_ctx_q,frame_first_q,frame_link_q}",9,0.0002,low,n_so55004,_132009_.X,46875.0000,128.0000,0.0246,0.0141,0.0387,0.0652,0.0000,0.0019,0.0368,,yes,,u_ionogram.frame_ctx_q u_ionogram.frame_first_q u_ionogram.frame_link_q
u_ionogram,u_ionogram.drain_link_q,3,0.0000,low,n_so103142,_172917_.Y,0.0000,128.0000,0.0081,0.0046,0.0128,0.0215,0.0000,0.0019,0.0109,,no,fewer than 8 bits,u_ionogram.drain_link_q
u_ionogram,u_ionogram.wf_data,2,0.0000,high,n_so106207,_175750_.X,0.0000,128.0000,0.0054,0.0036,0.0091,0.0153,0.0000,0.0019,0.0072,,no,fewer than 8 bits,u_ionogram.wf_data
u_ionogram,u_ionogram.complete_q,1,0.0000,high,n_so109006,_178320_.Y,0.0000,128.0000,0.0027,0.0020,0.0047,0.0080,0.0000,0.0019,0.0028,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.complete_q,1,0.0000,high,n_so109018,_178332_.Y,0.0000,128.0000,0.0027,0.0020,0.0047,0.0080,0.0000,0.0019,0.0028,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.complete_q,1,0.0000,low,n_so110513,_179724_.X,0.0000,128.0000,0.0027,0.0020,0.0047,0.0079,0.0000,0.0019,0.0028,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.complete_q,1,0.0000,low,n_so109012,_178326_.X,0.0000,128.0000,0.0027,0.0020,0.0047,0.0079,0.0000,0.0019,0.0028,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.complete_q,1,0.0000,low,n_so110410,_179634_.Y,0.0000,128.0000,0.0027,0.0019,0.0046,0.0078,0.0000,0.0019,0.0027,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.complete_q,1,0.0000,high,n_so109015,_178329_.Y,0.0000,128.0000,0.0027,0.0017,0.0044,0.0074,0.0000,0.0019,0.0025,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.complete_q,1,0.0000,low,n_so109003,_178317_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.complete_q,1,0.0000,low,n_so109009,_178323_.X,0.0000,128.0000,0.0027,0.0014,0.0042,0.0070,0.0000,0.0019,0.0022,,no,fewer than 8 bits,u_ionogram.complete_q
u_ionogram,u_ionogram.stage0_link_q,1,0.0469,low,n_so53920,_131112_.Y,12000000.0000,128.0000,0.0027,0.0015,0.0042,0.0071,0.0000,0.0020,0.0020,,no,fewer than 8 bits,u_ionogram.stage0_link_q
u_ionogram,"u_ionogram.{old_q,power_q}",56,0.0000,high,n_so6342,u_ionogram.stage_valid_q[2]$_DFF_PP0_.Q,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_ionogram.u_clock_gate.u_cell,no,read or replaced by the leaky change,u_ionogram.old_q u_ionogram.power_q
u_ionogram,"u_ionogram.{stage1_first_q,stage1_half_q,stage1_last_q,+3}",37,0.0000,high,n_so51914,u_ionogram.stage_valid_q[1]$_DFF_PP0_.Q,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_ionogram.u_clock_gate.u_cell,no,behind an RTL clock gate,u_ionogram.stage1_first_q u_ionogram.stage1_half_q u_ionogram.stage1_last_q u_ionogram.stage1_link_q u_ionogram.stage1_power_q u_ionogram.stage1_word_q
u_ionogram,"u_ionogram.{stage2_half_q,stage2_last_q,stage2_link_q,+1}",12,0.0000,high,n_so142560,u_ionogram.stage_valid_q[3]$_DFF_PP0_.Q,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_ionogram.u_clock_gate.u_cell,no,behind an RTL clock gate,u_ionogram.stage2_half_q u_ionogram.stage2_last_q u_ionogram.stage2_link_q u_ionogram.stage2_word_q
u_lock,"u_lock.{search_bin_q,search_ctx_q,search_detect_q,+3}",1394,0.0000,low,n_so55259,remap50792.Y,0.0000,128.0000,3.7867,2.0091,5.7958,9.7627,0.0003,0.0019,5.7942,,yes,,u_lock.search_bin_q u_lock.search_ctx_q u_lock.search_detect_q u_lock.u_table.count_q u_lock.u_table.floor_q u_lock.u_table.peaks_q
u_lock,u_lock.u_table.correction_q,192,0.0000,high,n_so70710,_145024_.Y,0.0000,128.0000,0.5216,0.2854,0.8070,1.3593,0.0000,0.0019,0.8051,,yes,,u_lock.u_table.correction_q
u_lock,u_lock.u_table.frac_q,108,0.0000,high,n_so12741,_102467_.X,0.0000,128.0000,0.2934,0.1513,0.4446,0.7490,0.0000,0.0019,0.4428,,yes,,u_lock.u_table.frac_q
u_lock,u_lock.u_table.miss_q,96,0.0000,low,n_so65921,_141283_.Y,0.0000,128.0000,0.2608,0.1493,0.4101,0.6908,0.0000,0.0019,0.4082,,yes,,u_lock.u_table.miss_q
u_lock,"u_lock.{cmd_f,cmd_r}",96,0.0000,high,n_so48538,_127613_.X,0.0000,128.0000,0.2617,0.1466,0.4083,0.6877,0.0000,0.0019,0.4064,,yes,,u_lock.cmd_f u_lock.cmd_r
u_lock,"u_lock.{frac_clamp_q,frac_negative_q,frac_zero_q,+3}",108,0.0000,low,n_so48539,_127645_.X,0.0000,128.0000,0.2608,0.1430,0.4038,0.6801,0.0000,0.0019,0.4019,u_lock.u_arith_gate.u_cell,no,behind an RTL clock gate,u_lock.frac_clamp_q u_lock.frac_negative_q u_lock.frac_zero_q u_lock.lost_q u_lock.offset_q u_lock.u_table.track_offset_q
u_lock,"u_lock.{track_above_q,track_ctx_q,track_den_q,+2}",43,0.0000,low,n_so70529,_144851_.Y,0.0000,128.0000,0.1168,0.0647,0.1815,0.3057,0.0000,0.0019,0.1796,,yes,,u_lock.track_above_q u_lock.track_ctx_q u_lock.track_den_q u_lock.track_diff_q u_lock.track_offset_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111690,_180847_.X,0.0000,128.0000,0.0518,0.0314,0.0832,0.1401,0.0000,0.0019,0.0813,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111681,_180817_.X,0.0000,128.0000,0.0518,0.0295,0.0814,0.1370,0.0000,0.0019,0.0795,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111708,_180884_.X,0.0000,128.0000,0.0517,0.0294,0.0811,0.1366,0.0000,0.0019,0.0792,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111684,_180824_.X,0.0000,128.0000,0.0518,0.0289,0.0806,0.1358,0.0000,0.0019,0.0787,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111687,_180832_.X,0.0000,128.0000,0.0518,0.0288,0.0806,0.1357,0.0000,0.0019,0.0787,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111688,_180839_.X,0.0000,128.0000,0.0517,0.0287,0.0804,0.1355,0.0000,0.0019,0.0785,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111711,_180892_.X,0.0000,128.0000,0.0516,0.0283,0.0799,0.1346,0.0000,0.0019,0.0780,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111701,_180878_.X,0.0000,128.0000,0.0517,0.0281,0.0798,0.1344,0.0000,0.0019,0.0779,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111695,_180862_.X,0.0000,128.0000,0.0517,0.0278,0.0795,0.1339,0.0000,0.0019,0.0776,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",19,0.0000,high,n_so111698,_180870_.X,0.0000,128.0000,0.0518,0.0276,0.0794,0.1337,0.0000,0.0019,0.0775,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",18,0.0000,high,n_so111671,_180806_.X,0.0000,128.0000,0.0491,0.0279,0.0771,0.1298,0.0000,0.0019,0.0752,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.u_table.{offset_index_q,rate_q}",18,0.0000,high,n_so111692,_180855_.X,0.0000,128.0000,0.0491,0.0275,0.0766,0.1290,0.0000,0.0019,0.0747,,yes,,u_lock.u_table.offset_index_q u_lock.u_table.rate_q
u_lock,"u_lock.{cmd_ctx,cmd_track}",6,0.0000,low,n_so66461,_141678_.Y,0.0000,128.0000,0.0165,0.0083,0.0248,0.0418,0.0000,0.0019,0.0229,,no,fewer than 8 bits,u_lock.cmd_ctx u_lock.cmd_track
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111823,_180974_.Y,0.0000,128.0000,0.0082,0.0049,0.0131,0.0221,0.0000,0.0019,0.0112,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111912,_181059_.Y,0.0000,128.0000,0.0082,0.0046,0.0128,0.0216,0.0000,0.0019,0.0109,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111835,_180985_.Y,0.0000,128.0000,0.0082,0.0045,0.0127,0.0215,0.0000,0.0019,0.0108,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111839,_180989_.Y,0.0000,128.0000,0.0082,0.0045,0.0127,0.0214,0.0000,0.0019,0.0108,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111910,_181057_.Y,0.0000,128.0000,0.0082,0.0044,0.0127,0.0213,0.0000,0.0019,0.0108,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111832,_180983_.Y,0.0000,128.0000,0.0082,0.0044,0.0126,0.0212,0.0000,0.0019,0.0107,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111837,_180987_.Y,0.0000,128.0000,0.0082,0.0043,0.0125,0.0211,0.0000,0.0019,0.0106,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so112017,_181165_.Y,0.0000,128.0000,0.0082,0.0042,0.0124,0.0209,0.0000,0.0019,0.0105,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111828,_180979_.Y,0.0000,128.0000,0.0082,0.0041,0.0124,0.0208,0.0000,0.0019,0.0105,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so112019,_181167_.Y,0.0000,128.0000,0.0082,0.0041,0.0123,0.0208,0.0000,0.0019,0.0104,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so112021,_181169_.Y,0.0000,128.0000,0.0082,0.0040,0.0122,0.0206,0.0000,0.0019,0.0103,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_table.{link_q,mode_q}",3,0.0000,low,n_so111830,_180981_.Y,0.0000,128.0000,0.0082,0.0040,0.0122,0.0206,0.0000,0.0019,0.0103,,no,fewer than 8 bits,u_lock.u_table.link_q u_lock.u_table.mode_q
u_lock,"u_lock.u_multiplier.{high_q,low_q}",44,0.0000,high,n_so92407,_163238_.Y,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_lock.u_arith_gate.u_cell,no,behind an RTL clock gate,u_lock.u_multiplier.high_q u_lock.u_multiplier.low_q
u_lock,"u_lock.u_divider.{quotient_q,remainder_q}",37,0.0000,low,n_so78735,_152086_.X,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_lock.u_arith_gate.u_cell,no,behind an RTL clock gate,u_lock.u_divider.quotient_q u_lock.u_divider.remainder_q
u_lock,u_lock.u_multiplier.multiplicand_q,17,0.0000,low,n_so80319,_153453_.X,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_lock.u_arith_gate.u_cell,no,behind an RTL clock gate,u_lock.u_multiplier.multiplicand_q
u_lock,u_lock.u_divider.divisor_q,14,0.0000,high,n_so78686,_152042_.X,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_lock.u_arith_gate.u_cell,no,behind an RTL clock gate,u_lock.u_divider.divisor_q
u_lock,u_lock.factor_q,8,1.0000,low,n_so12705,u_lock.state_q[3]$_DFF_PP0_.Q,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_lock.u_arith_gate.u_cell,no,behind an RTL clock gate,u_lock.factor_q
u_lock,u_lock.reload_q,1,0.0000,high,n_so65935,_141292_.X,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_lock.u_arith_gate.u_cell,no,behind an RTL clock gate,u_lock.reload_q
u_lock,u_lock.cmd_reload,1,1.0000,high,n_so146585,u_sample_regs.run$_DFF_PP0_.Q,0.0000,128.0000,0.0028,0.0013,0.0041,0.0069,0.0000,0.0038,-0.0038,,no,fewer than 8 bits,u_lock.cmd_reload
u_row_cdc,u_row_cdc.storage,132,0.0000,low,n_so146692,remap50837.Y,0.0000,128.0000,0.3586,0.2034,0.5619,0.9465,0.0000,0.0019,0.5600,,no,clock-domain crossing,u_row_cdc.storage
u_row_fifo,u_row_fifo.ram_wdata,32,0.0000,high,n_so88412,_159843_.X,0.0000,100.0000,0.0679,0.0835,0.1514,0.2550,0.0001,0.0015,0.1499,,yes,,u_row_fifo.ram_wdata
u_row_fifo,u_row_fifo.header,32,0.0000,low,n_so88406,_159833_.Y,0.0000,100.0000,0.0679,0.0666,0.1345,0.2266,0.0000,0.0015,0.1331,,yes,,u_row_fifo.header
u_row_fifo,u_row_fifo.ram_address,8,0.0000,high,n_so108442,_177809_.X,0.0000,100.0000,0.0170,0.0159,0.0329,0.0553,0.0000,0.0015,0.0314,,yes,,u_row_fifo.ram_address
u_row_fifo,u_row_fifo.ram_address,8,0.0000,high,n_so108472,_177828_.X,0.0000,100.0000,0.0170,0.0157,0.0327,0.0551,0.0000,0.0015,0.0312,,yes,,u_row_fifo.ram_address
u_row_fifo,u_row_fifo.fill_address,8,0.0000,low,n_so53324,_130670_.Y,0.0000,100.0000,0.0170,0.0148,0.0318,0.0536,0.0000,0.0015,0.0303,,yes,,u_row_fifo.fill_address
u_row_fifo,u_row_fifo.fetch_address,2,0.0000,low,n_so36217,_119252_.Y,0.0000,100.0000,0.0042,0.0036,0.0078,0.0132,0.0000,0.0015,0.0064,,no,fewer than 8 bits,u_row_fifo.fetch_address
u_row_fifo,u_row_fifo.excess,1,0.0000,high,n_so98364,_168723_.Y,0.0000,100.0000,0.0021,0.0021,0.0043,0.0072,0.0000,0.0015,0.0028,,no,fewer than 8 bits,u_row_fifo.excess
u_row_fifo,u_row_fifo.write_bank,1,0.0000,low,n_so88499,_159916_.Y,0.0000,100.0000,0.0021,0.0019,0.0040,0.0067,0.0000,0.0015,0.0025,,no,fewer than 8 bits,u_row_fifo.write_bank
u_row_fifo,u_row_fifo.read_bank,1,0.0000,low,n_so98329,_168693_.Y,0.0000,100.0000,0.0021,0.0018,0.0039,0.0066,0.0000,0.0015,0.0025,,no,fewer than 8 bits,u_row_fifo.read_bank
u_sample_in,u_sample_in.time_smp,3,0.2500,low,n_so15864,_104815_.Y,64000000.0000,128.0000,0.0083,0.0046,0.0129,0.0217,0.0008,0.0024,0.0081,,no,fewer than 8 bits,u_sample_in.time_smp
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53858,_131073_.Y,0.0000,128.0000,0.0027,0.0019,0.0046,0.0078,0.0000,0.0019,0.0027,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,high,n_so53866,_131079_.Y,0.0000,128.0000,0.0027,0.0018,0.0046,0.0077,0.0000,0.0019,0.0026,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53869,_131081_.Y,0.0000,128.0000,0.0027,0.0018,0.0045,0.0076,0.0000,0.0019,0.0026,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,high,n_so53883,_131091_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,high,n_so53889,_131095_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53886,_131093_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53892,_131097_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53863,_131077_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53602,_130852_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,high,n_so53855,_131071_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,high,n_so53860,_131075_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53853,_131069_.Y,0.0000,128.0000,0.0027,0.0016,0.0043,0.0072,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,high,n_so53871,_131083_.Y,0.0000,128.0000,0.0027,0.0015,0.0042,0.0071,0.0000,0.0019,0.0023,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53880,_131089_.Y,0.0000,128.0000,0.0027,0.0015,0.0042,0.0070,0.0000,0.0019,0.0023,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,low,n_so53874,_131085_.Y,0.0000,128.0000,0.0027,0.0015,0.0042,0.0070,0.0000,0.0019,0.0023,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.time_sec,1,0.0000,high,n_so53877,_131087_.Y,0.0000,128.0000,0.0027,0.0015,0.0042,0.0070,0.0000,0.0019,0.0023,,no,fewer than 8 bits,u_sample_in.time_sec
u_sample_in,u_sample_in.holdoff_q,1,0.5000,low,n_so15860,u_sample_in.holdoff_q[0]$_DFFE_PP0P_.Q,128000000.0000,128.0000,0.0028,0.0014,0.0042,0.0070,0.0006,0.0029,-0.0002,,no,fewer than 8 bits,u_sample_in.holdoff_q
u_sample_regs,u_sample_regs.rates,384,0.0000,high,n_so78361,_151695_.X,0.0000,0.0020,0.0000,0.0001,0.0001,0.0001,0.0001,0.0000,0.0001,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.rates
u_sample_regs,u_sample_regs.offset_step,48,0.0000,low,n_so79206,_152458_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.offset_step
u_sample_regs,u_sample_regs.offset_base,48,0.0000,low,n_so79166,_152418_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.offset_base
u_sample_regs,u_sample_regs.offset_count,16,0.0000,low,n_so79490,_152702_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.offset_count
u_sample_regs,u_sample_regs.ratio_track,14,0.0000,high,n_so66931,_142157_.X,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.ratio_track
u_sample_regs,u_sample_regs.ratio_search,14,0.0000,high,n_so66971,_142185_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.ratio_search
u_sample_regs,u_sample_regs.lock_loss_frames,8,0.0000,low,n_so79086,_152344_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.lock_loss_frames
u_sample_regs,u_sample_regs.thresh_factor,8,0.0000,low,n_so85298,_157176_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.thresh_factor
u_sample_regs,u_sample_regs.row_frames,8,0.0000,high,n_so77843,_151242_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.row_frames
u_sample_regs,u_sample_regs.det_shift,5,0.0000,high,n_so83435,_155921_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.det_shift
u_sample_regs,u_sample_regs.track_window,5,0.0000,high,n_so83370,_155870_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.track_window
u_sample_regs,u_sample_regs.run_copy,1,0.0000,low,n_so66893,_142114_.Y,0.0000,0.0020,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,0.0000,u_sample_regs.u_config_gate.u_cell,no,behind an RTL clock gate,u_sample_regs.run_copy
u_xform,"u_xform.{out_bin,out_ctx,out_i,+2}",51,0.0469,high,n_so142613,u_xform.unload_valid[2]$_DFF_PP0_.Q,12000000.0000,62.9060,0.0691,0.0638,0.1329,0.2238,0.0364,0.0010,0.1621,u_xform.u_dp_gate.u_cell,no,behind an RTL clock gate,u_xform.out_bin u_xform.out_ctx u_xform.out_i u_xform.out_q u_xform.out_tag
u_xform,"u_xform.{pair_ctx,pair_tag}",22,0.0002,high,n_so53563,u_xform.u_merge.grant_valid$_DFF_PP0_.Q,46875.0000,128.0000,0.0600,0.0321,0.0921,0.1552,0.0000,0.0019,0.0902,,yes,,u_xform.pair_ctx u_xform.pair_tag
u_xform,"u_xform.u_merge.{grant_ctx,last_lane,last_slot}",14,0.0002,high,n_so82582,_155282_.Y,46875.0000,128.0000,0.0386,0.0205,0.0591,0.0995,0.0000,0.0019,0.0571,,yes,,u_xform.u_merge.grant_ctx u_xform.u_merge.last_lane u_xform.u_merge.last_slot
u_xform,u_xform.pair_state,3,0.0007,high,n_so55570,_132460_.Y,125000.0000,128.0000,0.0082,0.0050,0.0132,0.0222,0.0000,0.0019,0.0112,,no,fewer than 8 bits,u_xform.pair_state
u_xform,u_xform.pair_state,2,0.0004,low,n_so70330,_144711_.Y,62500.0000,128.0000,0.0054,0.0029,0.0083,0.0140,0.0000,0.0019,0.0064,,no,fewer than 8 bits,u_xform.pair_state
u_xform,u_xform.load_pair,1,0.0002,low,n_so53564,_130825_.Y,46875.0000,128.0000,0.0028,0.0016,0.0043,0.0073,0.0000,0.0019,0.0024,,no,fewer than 8 bits,u_xform.load_pair
u_xform,u_xform.calc_pair,1,0.6162,high,n_so54438,_131572_.Y,46875.0000,128.0000,0.0028,0.0014,0.0042,0.0070,0.0000,0.0031,-0.0015,,no,fewer than 8 bits,u_xform.calc_pair
u_xform,u_xform.unload_pair,1,0.9059,low,n_so55440,_132342_.Y,46875.0000,128.0000,0.0028,0.0016,0.0043,0.0073,0.0000,0.0036,-0.0032,,no,fewer than 8 bits,u_xform.unload_pair
