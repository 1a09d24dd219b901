include = ["signoff/harpy_tfm.limits.toml", "signoff/harpy_tfm.common.toml", "signoff/harpy_tfm.grade80.toml"]
name = "harpy_tfm-$revision"
design = "build/harpy_tfm/m1/design.json"

[vars]
revision = "m1"

# the gather-error interrupt is made in metal on the base revision's routed
# database: the same cells in the same places, fill too, and the same pins,
# pin order and outline
[frozen]
start = "build/harpy_tfm/base/final/harpy_tfm.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision m1 is a metal-only change of the base revision: spare cells and tie outputs are rewired and only the changed nets are routed"
