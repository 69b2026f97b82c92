source flow/settings.tcl

set stage $::env(STAGE)
set failures {}

# TIMING SETUP
# Every endpoint constrained, every register clocked, no combinational loop.
# The spare flops keep their clock tied until a metal-only change uses them,
# so they are the only unclocked registers allowed.
load_stage $stage flow
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup found unconstrained endpoints or loops"
}
sta::redirect_string_begin
set clocked [check_setup -verbose -no_clock]
set unclocked_text [sta::redirect_string_end]
set spare_unclocked 0
foreach line [split $unclocked_text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
        continue
    }
    if {[string match spare_*_flop/CLK $pin]} {
        incr spare_unclocked
    } else {
        lappend failures "register pin $pin has no clock"
    }
}
puts "unclocked spare flops: $spare_unclocked"

# CONSTRAINTS OF THE SIGN-OFF MODES
# Each is read once more on top, so that a name that matches nothing in any
# mode shows in the log.
foreach mode {func shift capture} {
    read_constraints $mode
}

# SUPPLY PINS
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins off their supply net"
}

# POWER GRID
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid of $net: $message"
    }
}

# MACROS
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro [$inst getName] is [$inst getOrient], only R0 and MY are allowed"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "placed design check failed at stage $stage"
}
puts "placed design check passed at stage $stage"
