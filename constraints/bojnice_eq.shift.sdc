# Bojnice-EQ top, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] bojnice_eq.sdc]
