# Training partition, short derivative, functional mode

set sdc_mode func
set sdc_grade nominal
source [file join [file dirname [info script]] eq_train.sdc]
