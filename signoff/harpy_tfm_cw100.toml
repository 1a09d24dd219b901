include = ["signoff/harpy_tfm_cw100.limits.toml", "signoff/harpy_tfm.common.toml", "signoff/harpy_tfm.grade100.toml"]
name = "harpy_tfm_cw100"
design = "build/harpy_tfm/cw100/design.json"

[vars]
revision = "cw100"

# the 100 MHz grade of revision cw is laid out from the base revision's floorplan database, so its
# outline, pins and pin order must equal the base layout's as released in 1.5, which the base's own
# frozen check holds the changed base to
[frozen]
start = "build/released/build/harpy_tfm/base/final/harpy_tfm.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 100 MHz grade of the coherence-weighting revision keeps the base revision's outline and every pin"

# the imager's share of the battery-powered instrument's budget, on the
# workload at the typical corner (specification, Speed grade cw100, Power)
[[goal]]
figure = "power_mw"
max = 150

# the memory clocks around a core reset with the block idle, which the top-level testbench cannot
# see (specification, Speed grade cw100, Power)
[[extra_bench]]
top = "tb_memory_clocks"
files = ["tests/power/tb_memory_clocks.sv"]
plusargs = ["+period_ns=10"]
