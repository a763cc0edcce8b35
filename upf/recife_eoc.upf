upf_version 2.1

# domains
create_power_domain PD_TOP -include_scope
foreach quadrant {0 1 2 3} {
  create_power_domain PD_Q$quadrant -elements [list u_quadrant_$quadrant]
}

# supply ports at the taps on the bottom edge
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary

foreach quadrant {0 1 2 3} {
  create_supply_port VDD_Q$quadrant -direction in
  create_supply_net VDD_Q$quadrant
  connect_supply_net VDD_Q$quadrant -ports VDD_Q$quadrant
  create_supply_set SS_Q$quadrant -function [list power VDD_Q$quadrant] -function {ground VSS}
  associate_supply_set SS_Q$quadrant -handle PD_Q$quadrant.primary
}

# power states
add_power_state PD_TOP.primary -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
foreach quadrant {0 1 2 3} {
  add_power_state PD_Q$quadrant.primary \
    -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
}

# Isolation is built into the RTL. Each clamp (u_clamp_0 to u_clamp_3) in the always-on top
# ANDs every quadrant output with its own enable, which is low while the quadrant is isolated:
# enable = ~isolated | scan_mode, where isolated is the clamp's own register, loaded one clk
# cycle after the reset controller's isolation[q] and reset to isolated. scan_mode forces the
# enable high and the clamps open, so scan needs every rail on.
foreach quadrant {0 1 2 3} {
  set clamps {}
  for {set bit 0} {$bit < 46} {incr bit} {
    lappend clamps [list "u_clamp_$quadrant/gate\[$bit\].u_and" X]
  }
  set_isolation ISO_Q$quadrant -domain PD_Q$quadrant -applies_to outputs \
    -isolation_supply SS_TOP -clamp_value 0 \
    -isolation_signal "u_clamp_$quadrant/enable" -isolation_sense low \
    -location parent -instance $clamps
}

# one voltage on every rail
foreach quadrant {0 1 2 3} {
  set_level_shifter NO_SHIFT_Q$quadrant -domain PD_Q$quadrant -no_shift
}
