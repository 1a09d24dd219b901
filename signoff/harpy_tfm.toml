include = ["signoff/harpy_tfm.limits.toml", "signoff/harpy_tfm.common.toml", "signoff/harpy_tfm.grade80.toml"]
name = "harpy_tfm-$revision"
design = "design.json"

[vars]
revision = "base"

# the gather loader's change is made on release 1.5's routed database of the base revision, whose
# outline, pins and pin order it must keep
[frozen]
start = "build/released/build/harpy_tfm/base/final/harpy_tfm.def"
keep = ["pins", "pin_order", "outline"]
reason = "the change of the gather loader keeps the released base revision's outline and every pin"
