# Path delay limit beside a pin's own paths, for laypnr

# budget_limit LIMIT FROM TO LATENCY sets a max delay of LIMIT from FROM
# (a pin, or empty for every start) to TO, with clock latency if LATENCY
# is 1. laypnr's set_max_delay cuts the other paths through a start or end
# pin inside the logic unless -probe is given, which keeps them timed.
proc budget_limit {limit from to latency} {
    set options {-probe}
    if {!$latency} {
        lappend options -ignore_clock_latency
    }
    if {$from ne ""} {
        lappend options -from $from
    }
    set_max_delay {*}$options -to $to $limit
}
