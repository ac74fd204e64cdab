# Verdict lines of the metal-change stage tests

set failures 0
proc check {condition text} {
    if {$condition} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# A bad input must raise the error that its stage gives for it.
proc refused {script expected text} {
    if {[catch {uplevel 1 $script} message]} {
        check [string match $expected $message] "$text: refused ($message)"
    } else {
        check 0 "$text: accepted"
    }
}

proc verdict {name} {
    if {$::failures} {
        puts "$name: FAIL ($::failures)"
        exit 1
    }
    puts "$name: PASS"
}
