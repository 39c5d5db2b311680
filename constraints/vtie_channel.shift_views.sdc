# Channel partition, shift-mode constraints for its timing views

# Leave the drivers out, because the top times its own; a driving cell here would be counted into every arc
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
source [file dirname [info script]]/vtie_channel.shift.sdc
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell
