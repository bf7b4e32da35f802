# frc_interp repair rounds on the routed database

# Each round extracts the routed database in one session and repairs it on
# those parasitics in another, because extraction leaves the router's patches
# out of a database written after it. The rounds stop once both corners meet
# setup and hold, when a round that improves on the best gains less than it
# should, or after the last round, and the best database is kept.
file mkdir $::env(FRC_REPORTS)
set openroad [list openroad -threads $::env(FRC_THREADS) -exit -no_init]
set current $::env(FRC_INPUT)
set best {}
set best_score {}
set history {}

# Run one session and keep its output
# The session's own settings go on its command line through env, so that
# this script's environment stays as make gave it.
proc session {script log extra} {
    global openroad
    set settings {}
    foreach {name value} $extra {
        lappend settings "$name=$value"
    }
    set status [catch {exec env {*}$settings {*}$openroad $script > $log 2>@1} message]
    if {$status} {
        puts [exec tail -20 $log]
        error "$script failed: see $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        if {[string match "== *" $line]} {
            puts $line
        }
    }
    return $text
}

for {set round 0} {$round <= $::env(FRC_ROUTED_ROUNDS)} {incr round} {
    # Extract and measure
    set folder $::env(FRC_REPORTS)/round_$round
    file mkdir $folder
    set text [session flow/routed_extract.tcl $folder/extract.log \
        [list FRC_INPUT $current FRC_SPEF_FOLDER $folder FRC_REPORTS $folder]]
    if {![regexp {round_slack (\S+) (\S+) (\d+)} $text -> setup hold far]} {
        error "no slack figures in $folder/extract.log"
    }
    # Each port register far from the clock mean, each slow clock pin and
    # each pin over its capacitance limit counts as 0.1 ns of miss. Setup counts against a small margin, which
    # the late change needs because its routing disturbs the base's nets.
    set score [expr {min($setup - $::env(FRC_ROUTED_SETUP_TARGET), 0.0) + min($hold, 0.0) - 0.1 * $far}]
    lappend history [list $round $setup $hold $far]
    puts [format "== round %d: setup %.3f ns, hold %.3f ns, %d port registers, clock pins or loads over their limits, on extracted parasitics" \
        $round $setup $hold $far]
    if {$best_score eq {} || $score > $best_score} {
        if {$best_score ne {} && $score - $best_score < $::env(FRC_ROUTED_GAIN)} {
            set best $current
            set best_score $score
            puts "== round $round gained less than $::env(FRC_ROUTED_GAIN) ns, stopping"
            break
        }
        set best $current
        set best_score $score
    } else {
        # A round that trades one miss for another goes on to the next
        # round from its own database: in S8 the first round mended hold
        # (-0.054 to +0.030 ns) and cost setup 0.117 ns, and stopping there
        # kept the hold miss. The best round is kept at the end.
        puts "== round $round made timing worse than the best round so far, repairing on from it"
    }
    if {$setup >= $::env(FRC_ROUTED_SETUP_TARGET) && $hold >= 0 && $far == 0} {
        break
    }
    if {$round == $::env(FRC_ROUTED_ROUNDS)} {
        break
    }

    # Repair on those parasitics
    set output $folder/repaired.odb
    session flow/routed_fix.tcl $folder/repair.log \
        [list FRC_INPUT $current FRC_SPEF_FOLDER $folder FRC_REPORTS $folder FRC_OUTPUT $output]
    set current $output
}

# Keep the best round
set handle [open $::env(FRC_REPORTS)/rounds.txt w]
foreach entry $history {
    puts $handle [join $entry " "]
}
close $handle
puts "== routed repair kept [file tail [file dirname $best]] (score [format %.3f $best_score] ns of worst setup and hold misses)"
file copy -force $best $::env(FRC_OUTPUT)
