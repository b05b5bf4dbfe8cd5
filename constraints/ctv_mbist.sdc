# ==========================================================================
# ctv_mbist.sdc: memory BIST mode constraints
# ==========================================================================

set ctv_mode mbist
set here [file dirname [info script]]

source [file join $here ctv_clocks.tcl]

# --------------------------------------------------------------------------
# Case analysis
# --------------------------------------------------------------------------

# The MBIST run needs both test pins low, as in the functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The controller holds its mbist_en register at 1 through the whole run, and
# every collar holds its registered copy (test_enable) at 1 one cycle later,
# so the macros take the MBIST inputs. The registers store the true value,
# so an inverting output (QN) is held at 0. The timer does not carry a
# constant through a register, hence the copies are named too.
set held 0
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![regexp {(u_mbist\.mbist_en|u_collar\.test_enable)(\$.*)?$} $name]} continue
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set_case_analysis [expr {[get_name $pin] eq "QN" ? 0 : 1}] $pin
    }
    incr held
}
if {$held != 22} {
    error "ctv_mbist.sdc: found $held MBIST select registers, expected 22"
}

source [file join $here ctv_ports.tcl]
source [file join $here ctv_crossings.tcl]
