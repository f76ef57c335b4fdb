# The two flops of a reset synchronizer, found by query rather than by the names that synthesis gives them
#
# sync_stages INSTANCE returns the database instances of the first and the second stage. The sequential cells whose
# names begin with the instance's name are its flops. There must be exactly two, and exactly one of them must take
# its data from the other's output, directly or through buffers and inverters: that one is the second stage. Any
# other count or shape stops the run with the instance's name and what was found.

proc sync_stages {sync} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string first "$sync." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 2} {
        error "sync_stages: $sync holds [llength $flops] sequential cells, 2 expected:\
            [lmap inst $flops {$inst getName}]"
    }

    # The flop that drives the other's data pin through at most four buffers or inverters
    set seconds {}
    foreach flop $flops other [lreverse $flops] {
        set data [$flop findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            error "sync_stages: [$flop getName] has no connected data pin D"
        }
        set net [$data getNet]
        for {set depth 0} {$depth <= 4} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || $driver eq $flop} {
                break
            }
            if {$driver eq $other} {
                lappend seconds $flop
                break
            }
            set inputs [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
            }]
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    if {[llength $seconds] != 1} {
        error "sync_stages: in $sync, [llength $seconds] of the two flops take their data from the other, 1 expected"
    }
    set second [lindex $seconds 0]
    set first [lindex [lmap inst $flops {expr {$inst eq $second ? [continue] : $inst}}] 0]
    return [list $first $second]
}
