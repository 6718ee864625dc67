# Faults of a check session, printed as they are found and counted at its end
set out $::env(FLAT_OUT)
file mkdir $out
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
