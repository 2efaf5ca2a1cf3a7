include = "signoff/sbr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sbr/base/1_2_yosys.v"
odb = "build/flow/stages/8_final.odb"
gds = "build/flow/stages/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into chains by location after placement"

[[allow]]
what = "unread_input"
names = ["ev_data[105]", "ev_data[106]", "ev_data[107]", "ev_data[108]", "ev_data[109]", "ev_data[110]", "ev_data[111]", "ev_data[112]", "ev_data[113]", "ev_data[114]", "ev_data[115]", "ev_data[116]", "ev_data[117]", "ev_data[118]", "ev_data[119]", "ev_data[120]", "ev_data[121]", "ev_data[122]", "ev_data[123]", "ev_data[124]"]
reason = "bits of the event beat that no kind uses, and the last-of-summary flag, which has no effect inside the block (Interface, Event beat)"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[power]
mode = "func"
