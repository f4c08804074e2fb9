upf_version 2.1

# POWER DOMAIN
# The whole tile is one domain on the switched array rail. The top turns the rail off and clamps the outputs,
# so the tile holds no isolation, switch or retention of its own.
create_power_domain PD_TILE -include_scope

# SUPPLY PORTS AND NETS
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_SW -primary_ground_net VSS

# SUPPLY STATES
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0}
