# Crossing classes of the partition ports

# Class of a port of a partition
proc port_class {partition port} {
    set rules [dict get {
        eq_lane {
            upd_we*     update_enable
            upd_*       update
            win_*       windows
            rst_n       reset
            scan_*      scan
            soft_*      soft
            err_*       errors
            samp_err*   sample_errors
            samp_*      samples
        }
        eq_train {
            samp*_err*  sample_errors
            samp*       samples
            upd*_we*    update_enable
            upd*        update
            cfg_*       register
            tables_*    register
            rst_n       reset
            scan_*      scan
        }
    } $partition]
    foreach {pattern class} $rules {
        if {[string match $pattern $port]} {
            return $class
        }
    }
    error "port $port of $partition belongs to no crossing class"
}
