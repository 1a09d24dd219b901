include = ["signoff/harpy_tfm.limits.toml", "signoff/harpy_tfm.common.toml", "signoff/harpy_tfm.grade80.toml"]
name = "harpy_tfm-$revision"
design = "build/harpy_tfm/cw/design.json"

[vars]
revision = "cw"

# the drop is laid out from the base revision's floorplan database, so its outline, pins and pin
# order must equal the base layout's as released in 1.5, which the base's own frozen check holds the
# changed base to
[frozen]
start = "build/released/build/harpy_tfm/base/final/harpy_tfm.def"
keep = ["pins", "pin_order", "outline"]
reason = "the coherence-weighting revision keeps the base revision's outline and every pin"
