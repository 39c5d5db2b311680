# Channel partition, constraints for its timing views
set ::timing_views 1
source [file dirname [info script]]/vtie_channel.func.sdc
