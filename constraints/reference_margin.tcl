# Port margin that makes a session with several corners as strict at each as sign-off, one corner a session.
#
# at_mean_arrival names one reference register for all loaded corners: the one whose arrival lies nearest the
# mean at the worst of them. Sign-off loads one corner a session and takes the register nearest the mean at
# that corner. In the top's run 11 the two stood 16.6 ps apart at the typical corner (early arrivals 439.7
# and 423.1 ps), so the flow read the factor inputs' hold 16.6 ps better than sign-off did. The margin is the
# largest difference, early or late, between the two registers' arrivals at any loaded corner; the flow's SDC
# widens every port delay by it, the max side up and the min side down.

proc reference_margin {outside} {
    set at [lsearch $outside -reference_pin]
    if {$at < 0} { return 0.0 }
    set ref [lindex $outside [expr {$at + 1}]]
    set clock [lindex $outside [expr {[lsearch $outside -clock] + 1}]]
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] < 2} { return 0.0 }
    set margin 0.0
    dict for {corner mean} $means {
        # SIGN-OFF'S REGISTER AT THIS CORNER
        set best ""
        set best_off 0.0
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $name $corner]} continue
            set off [expr {abs([dict get $rising $name $corner] - $mean)}]
            if {$best eq "" || $off < $best_off} { set best $pin; set best_off $off }
        }
        if {$best eq ""} { error "reference_margin: no register of $name rises at $corner" }
        # EARLY AND LATE ARRIVALS OF BOTH
        foreach side {min max} {
            set a [dict get [::clock_arrival::edges [lindex [$ref vertices] 0] rise $side] [list $name $corner rise]]
            set b [dict get [::clock_arrival::edges [lindex [$best vertices] 0] rise $side] [list $name $corner rise]]
            set margin [expr {max($margin, abs($a - $b))}]
        }
    }
    # Rounded up to 0.1 ps, in the session's time unit.
    return [expr {ceil([sta::time_sta_ui $margin] * 10.0) / 10.0}]
}
