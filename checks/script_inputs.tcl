# set script_label before sourcing; every failure line starts with it
proc fail {message} {
    puts "$::script_label: FAIL $message"
    exit 1
}

proc need_environment {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
}
