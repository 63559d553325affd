# Training partition, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] eq_train.sdc]
