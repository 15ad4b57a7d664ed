# Sum of the worst setup and hold slack at every port, which moves with any
# port delay, load or driver.
proc port_slack_sums {} {
    set sums {}
    foreach side {max min} {
        set sum 0.0
        foreach port [get_ports *] {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set sum [expr {$sum + $slack}]
            }
        }
        lappend sums $sum
    }
    return $sums
}
