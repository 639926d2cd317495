# ----------------------------------------------------------------------------
# pdn.tcl  -  power grid: rails, straps and the M8/M9 mesh
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh. M7 runs upright under each M9 strap and carries the straps of M6
# up to M8: a stack from M6 straight to M9 drew M7 pads 1.6 um wide, over
# the deck's 640 nm limit for M7, so the M7 straps stay at 0.544 um. M8
# carries no signals, so its straps stand every 5.4 um and an M7 strap
# reaches one within 2.7 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 21.6 -offset 2.928
add_pdn_stripe -grid core -layer M8 -width 1.2   -spacing 1.0   -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays of V6 and V8 stand closer than the deck allows: V6
# bars 34 nm apart against 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. At 2 mW a macro,
# the core's straps alone left 3.7% of drop at a history macro, mostly in
# the few V5 arrays under it and along M6 and M7 to the mesh. Each macro
# therefore has M5 straps four times as dense as the core's, joined to the
# core's M6 straps, and a pair of M7 straps of its own up to M8.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.0   -pitch 8.0  -offset 2.5

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}
