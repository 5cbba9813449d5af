# oleron_lane power grid and signal pins

source flow/common/setup.tcl
read_db [stage_path floorplan.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 straps over the whole lane, M6 straps as the lane's pins
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(LANE_M5_PITCH) \
  -offset 0.3 -extend_to_core_ring
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(LANE_M6_PITCH) \
  -offset 0.513 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The banks' M4 supply pins are taken by the M5 straps that cross them. The
# straps stay inside each bank, because at the banks' 1.35 um pitch, straps
# reaching over the edges overflowed the pin channels at global route.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACROS)
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(LANE_BANK_M5_PITCH) \
  -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_supplies {VDD VSS}

# Every signal pin is on M5 along the north edge. The command fields come
# first, then clock, reset and scan near the middle, then the data.
set pins [ordered_ports $::env(LANE_PIN_ORDER)]
place_edge_pins $pins north M5

save_stage pdn
