#!/usr/bin/env tclsh
# usage: macro_power_view.tcl LIBERTY OUTPUT CELL

if {[llength $argv] != 3} {
    puts stderr "usage: macro_power_view.tcl LIBERTY OUTPUT CELL"
    exit 2
}
lassign $argv source target cell

# GROUP END
# Index of the brace that closes the group opened at $open, past comments and strings.
proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "/" && [string index $text [expr {$index + 1}]] eq "*"} {
            set index [string first "*/" $text [expr {$index + 2}]]
            if {$index < 0} {
                return -1
            }
            incr index
        } elseif {$char eq "\""} {
            incr index
            while {$index < $length && [string index $text $index] ne "\""} {
                if {[string index $text $index] eq "\\"} {
                    incr index
                }
                incr index
            }
        } elseif {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return $index
            }
        }
    }
    return -1
}

# READ
if {[catch {open $source r} channel]} {
    puts stderr "macro_power_view: $channel"
    exit 1
}
set text [read $channel]
close $channel

# CELL
set cell_pattern [format {\mcell\s*\(\s*"?%s"?\s*\)\s*\{} [regsub -all {\W} $cell {\\&}]]
if {![regexp -indices $cell_pattern $text match]} {
    puts stderr "macro_power_view: $source has no cell $cell"
    exit 1
}
set cell_start [lindex $match 0]
set cell_end [group_end $text [lindex $match 1]]
if {$cell_end < 0} {
    puts stderr "macro_power_view: the cell $cell in $source is not closed"
    exit 1
}

# INTERNAL POWER
# Each internal_power group of the cell goes, with the indent before it and the line end after
# it. Leakage stays, so the macro still counts its own standing current.
set removed 0
set start $cell_start
while {[regexp -indices -start $start {\minternal_power\s*\([^)]*\)\s*\{} $text match]
       && [lindex $match 0] < $cell_end} {
    lassign $match group_start brace
    set group_close [group_end $text $brace]
    if {$group_close < 0 || $group_close > $cell_end} {
        puts stderr "macro_power_view: an internal_power group of $cell in $source is not closed"
        exit 1
    }
    while {$group_start > 0 && [string index $text [expr {$group_start - 1}]] in {" " "\t"}} {
        incr group_start -1
    }
    set cut_end $group_close
    if {[string index $text [expr {$cut_end + 1}]] eq "\n"} {
        incr cut_end
    }
    set text [string replace $text $group_start $cut_end]
    set cell_end [expr {$cell_end - ($cut_end - $group_start + 1)}]
    set start $group_start
    incr removed
}
if {$removed == 0} {
    puts stderr "macro_power_view: the cell $cell in $source has no internal_power group to remove"
    exit 1
}

# WRITE
# Through a temporary file, so that a failed run leaves no view behind.
file mkdir [file dirname $target]
set partial $target.partial
set channel [open $partial w]
puts -nonewline $channel $text
close $channel
file rename -force $partial $target
puts "macro_power_view: $target has $cell without its $removed internal_power groups, leakage kept"
