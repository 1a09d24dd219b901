include = ["signoff/harpy_tfm.limits.toml", "signoff/harpy_tfm.common.toml"]
name = "harpy_tfm-$revision"
design = "design.json"

[vars]
revision = "base"
