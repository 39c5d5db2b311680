# Vestry-TIE channel partition after a functional ECO: the partition's own limits, unchanged
include = "signoff/vtie_channel.limits.toml"
