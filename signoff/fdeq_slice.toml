include = ["signoff/fdeq_slice.limits.toml", "signoff/fdeq_slice.common.toml"]
design = "designs/fdeq_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_slice.shift.sdc"]

# the partition's power comes from its sign-off run at this grade
[[macro]]
name = "fdeq_subfilter"
lef = "build/fdeq_subfilter/views/fdeq_subfilter.lef"
gds = "build/fdeq_subfilter/results/asap7/fdeq_subfilter/base/6_final.gds"
report = "build/signoff/fdeq_subfilter/report.json"
lib = { slow = "build/fdeq_subfilter/views/fdeq_subfilter_slow.lib", typical = "build/fdeq_subfilter/views/fdeq_subfilter_typical.lib", fast = "build/fdeq_subfilter/views/fdeq_subfilter_fast.lib" }

# release 1.1 is release 1.0's layout with a functional ECO of the APB and control units
[frozen]
start = "build/fdeq_slice/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
# The four registers are the hub's copy of the sub-filter's tap sequence, new in release 1.1 (clock_tree).
# The other cells are the gates of the old fan-in cones that the ECO swept (placement). The ECO stage lists
# them in build/fdeq_slice/eco/eco_cells_removed.txt.
except = [
    "u_ctrl.u_core_access.hub_tap_capture_q$_SDFF_PP0_", "u_ctrl.u_core_access.hub_tap_read_q$_SDFF_PP0_",
    "u_ctrl.u_core_access.hub_tap_request_q$_SDFF_PP0_", "u_ctrl.u_core_access.hub_tap_write_back_q$_SDFF_PP0_",
    "_4450_", "_4453_", "_4454_", "_4456_", "_4457_", "_4458_", "_4459_", "_4460_", "_4461_", "_4462_", "_4463_",
    "_4464_", "_4465_", "_4466_", "_4467_", "_4468_", "_4469_", "_4470_", "_4471_", "_4472_", "_4473_", "_4474_",
    "_4475_", "_4476_", "_4477_", "_4478_", "_4479_", "_4480_", "_4481_", "_4482_", "_4483_", "_4484_", "_4485_",
    "_4486_", "_4487_", "_4488_", "_4489_", "_4490_", "_4491_", "_4492_", "_4493_", "_4494_", "_4499_", "_4500_",
    "_4501_", "_4503_", "_4504_", "_4505_", "_4506_", "_4507_", "_4508_", "_4509_", "_4510_", "_4513_", "_4514_",
    "_4515_", "_4517_", "_4518_", "_4520_", "_4521_", "_4523_", "_4524_", "_4526_", "_4527_", "_4529_", "_4530_",
    "_4532_", "_4533_", "_4536_", "_4537_", "_4538_", "_4541_", "_4542_", "_4543_", "_4546_", "_4547_", "_4548_",
    "_4550_", "_4551_", "_4553_", "_4554_", "_4556_", "_4557_", "_4559_", "_4560_", "_4562_", "_4563_", "_4564_",
    "_4565_", "_4566_", "_4567_", "_4568_", "_4569_", "_4571_", "_4572_", "_4573_", "_4574_", "_4575_", "_4576_",
    "_4578_", "_4580_", "_4581_", "_4583_", "_4584_", "_4585_", "_4586_", "_4587_", "_4588_", "_4590_", "_4591_",
    "_4592_", "_4593_", "_4594_", "_4603_", "_4605_", "_6130_", "_6131_", "_6169_", "_6170_", "_6197_", "_6206_",
    "_6207_", "_6208_", "_6209_", "_6210_", "_6211_", "_6212_", "_6213_", "_6214_", "_6215_", "_6216_", "_6217_",
    "_6218_", "_6219_", "_6220_", "_6221_", "_6222_", "_6223_", "load_slew3693", "load_slew3694", "load_slew3695",
    "load_slew3696", "load_slew3697", "load_slew3698", "load_slew3699", "load_slew3700", "load_slew3718",
    "load_slew3719", "load_slew3720", "load_slew3721", "load_slew3722", "load_slew3723", "load_slew3724",
    "load_slew3725", "load_slew3726", "load_slew3727", "load_slew3751", "load_slew3752", "load_slew3753",
    "load_slew3754", "load_slew3755", "load_slew3756", "load_slew3757", "load_slew3758", "load_slew3759",
    "load_slew3760", "load_slew3770", "load_slew3771", "load_slew3772", "load_slew3773", "load_slew3774",
    "load_slew3775", "load_slew3776", "load_slew3777", "load_slew3778", "load_slew3779", "load_slew3780",
    "load_slew3781", "load_slew3782", "load_slew3783", "load_slew3784", "load_slew3785", "load_slew3786",
    "load_slew3787", "load_slew3788", "load_slew3789", "load_slew3790", "load_slew3791", "load_slew3792",
    "load_slew3865", "load_slew3866", "load_slew3867", "load_slew3868", "load_slew3869", "load_slew3870",
    "load_slew3871", "load_slew3872", "load_slew3944", "load_slew3945", "load_slew3946", "load_slew3947",
    "load_slew3948", "load_slew3949", "load_slew4333", "load_slew4334", "load_slew4338", "load_slew4339",
    "load_slew4340", "load_slew4358", "rebuffer1069", "rebuffer1070", "rebuffer1071", "rebuffer1072",
    "rebuffer1073", "rebuffer1074", "rebuffer1075", "rebuffer1076", "rebuffer1077", "rebuffer1078", "rebuffer1079",
    "rebuffer1080", "rebuffer1081", "rebuffer1082", "rebuffer1083", "rebuffer1084", "rebuffer1085", "rebuffer1086",
    "rebuffer1087", "rebuffer1088", "rebuffer1089", "rebuffer1090", "rebuffer1091", "rebuffer1092", "rebuffer1093",
    "rebuffer1094", "rebuffer1095", "rebuffer1096", "rebuffer1097", "rebuffer1098", "rebuffer1099", "rebuffer1100",
    "rebuffer1101", "rebuffer1102", "rebuffer1103", "rebuffer1104", "rebuffer1105", "rebuffer1106", "rebuffer1107",
    "rebuffer1108", "rebuffer1109", "rebuffer1110", "rebuffer1111", "rebuffer1112", "rebuffer1113", "rebuffer1114",
    "rebuffer1115", "rebuffer1116", "rebuffer1117", "rebuffer1118", "rebuffer1119", "rebuffer1120", "rebuffer1121",
    "rebuffer1122", "rebuffer1125", "rebuffer1126", "rebuffer1127", "rebuffer1128", "rebuffer1130", "rebuffer1131",
    "rebuffer1621", "rebuffer2202", "rebuffer2272", "rebuffer2273", "rebuffer2274", "rebuffer2275", "rebuffer2276",
    "rebuffer2277", "rebuffer2278", "rebuffer2351", "rebuffer2352", "rebuffer2353", "rebuffer2354", "rebuffer2355",
    "rebuffer2356", "rebuffer2357", "rebuffer2358", "rebuffer2359", "rebuffer2360", "rebuffer2361", "rebuffer2362",
    "rebuffer2363", "rebuffer2364", "rebuffer2365", "rebuffer2366", "rebuffer2367", "rebuffer2368", "rebuffer2369",
    "rebuffer2370", "rebuffer2371", "rebuffer2372", "rebuffer2378", "rebuffer2379", "rebuffer2380", "rebuffer858",
    "rebuffer859", "rebuffer860", "rebuffer862", "rebuffer863", "rebuffer864", "rebuffer866", "rebuffer868",
    "rebuffer869", "rebuffer870", "rebuffer871", "rebuffer872", "rebuffer873", "rebuffer874", "rebuffer875",
    "rebuffer876", "rebuffer877", "rebuffer878", "rebuffer879", "rebuffer880", "rebuffer881", "rebuffer882",
    "rebuffer883", "rebuffer884", "rebuffer885", "rebuffer886", "rebuffer887", "rebuffer888", "rebuffer889",
    "rebuffer890", "rebuffer891", "rebuffer892", "rebuffer893", "rebuffer894", "rebuffer895", "rebuffer896",
    "rebuffer897", "rebuffer898", "rebuffer900", "rebuffer901", "rebuffer902", "rebuffer904", "rebuffer905",
    "rebuffer906", "rebuffer907", "rebuffer908", "rebuffer909", "rebuffer910", "rebuffer911", "rebuffer912",
    "rebuffer913", "rebuffer914", "rebuffer915", "rebuffer916", "rebuffer917", "rebuffer918", "rebuffer919",
    "rebuffer920", "rebuffer921", "rebuffer922", "rebuffer923", "rebuffer924", "rebuffer926", "rebuffer927",
    "rebuffer928", "rebuffer930", "rebuffer931", "rebuffer932", "rebuffer933", "rebuffer934", "rebuffer936",
    "rebuffer937", "rebuffer938", "rebuffer939", "rebuffer940", "rebuffer941", "remap2958", "remap2959",
    "remap2970", "remap2971", "remap2972", "remap2973"
]
reason = "release 1.1's ECO adds the registers of the tap sequence copy and removes the gates of the replaced fan-in cones"
