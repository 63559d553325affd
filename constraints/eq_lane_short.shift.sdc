# Lane partition, short derivative, scan shift mode

set sdc_mode shift
set sdc_grade nominal
source [file join [file dirname [info script]] eq_lane.sdc]
