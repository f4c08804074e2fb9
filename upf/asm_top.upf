upf_version 2.1

# POWER DOMAINS
# The eight tiles share one switched rail. Everything else, the macros, clamps and control port included, is
# always on. The rail is switched by the board regulator, so the block holds no power switch.
create_power_domain PD_TOP -include_scope
create_power_domain PD_TILES -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# SUPPLY PORTS AND NETS
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TILES -primary_power_net VDD_SW -primary_ground_net VSS

# SUPPLY STATES
add_port_state VDD -state {ON 0.63}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst array_states -supplies {VDD VDD_SW VSS}
add_pst_state ARRAY_ON -pst array_states -state {ON ON GND}
add_pst_state ARRAY_OFF -pst array_states -state {ON OFF GND}

# ISOLATION
# The library has no isolation cell. The clamps are AND gates written in the RTL on the always-on side, so
# no cell is mapped here and none is inserted. clamp_en comes from the power sequencer and is high while the
# rail is down or going down. Tile inputs need no isolation, and the top drives them low while the rail is off.
set_isolation tile_outputs -domain PD_TILES -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp_en -isolation_sense high -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS
