# Power at SS: sign-off's power check with the slow corner, on the layout that
# signoff/pepino_rfc.toml judges (signoff run ... --only power)
include = "signoff/pepino_rfc.toml"
name = "pepino_rfc_power_ss"
[power]
corner = "SS"
