# Bojnice-EQ top, functional mode

set sdc_mode func
source [file join [file dirname [info script]] bojnice_eq.sdc]
