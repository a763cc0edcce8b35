upf_version 2.1

# the quadrant alone: one domain on its own rail, which the top names PD_Q0 to PD_Q3 and isolates
create_power_domain PD_QUADRANT -include_scope

create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
create_supply_set SS_QUADRANT -function {power VDD} -function {ground VSS}
associate_supply_set SS_QUADRANT -handle PD_QUADRANT.primary

add_power_state PD_QUADRANT.primary \
  -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
