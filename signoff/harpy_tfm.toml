include = ["signoff/harpy_tfm.limits.toml", "signoff/harpy_tfm.common.toml", "signoff/harpy_tfm.grade80.toml"]
name = "harpy_tfm-$revision"
design = "design.json"

[vars]
revision = "base"
