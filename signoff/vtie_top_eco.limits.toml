# Vestry-TIE top with the partition after a functional ECO: the top's own limits, unchanged
include = "signoff/vtie_top.limits.toml"
