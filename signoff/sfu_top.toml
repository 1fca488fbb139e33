include = ["signoff/sfu_top.limits.toml", "signoff/sfu_top.sources.toml", "signoff/sfu_top.common.toml"]
design = "design.json"

[vars]
synth_dir = "build/synth"
top_work = "build/flow_top"

[files]
synth = "$synth_dir/sfu_top/sfu_top.v"
def = "$top_work/results/asap7/sfu_top/base/6_final.def"
gds = "$top_work/results/asap7/sfu_top/base/6_final.gds"
