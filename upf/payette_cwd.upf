upf_version 2.1
set_design_top payette_cwd

# SUPPLIES
create_supply_port VDD
create_supply_port VDD_SEAM
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SEAM
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SEAM -ports VDD_SEAM
connect_supply_net VSS -ports VSS

# DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_SEAM -elements {u_seam}
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SEAM -primary_power_net VDD_SEAM -primary_ground_net VSS

# ISOLATION
# The clamps are AND gates of the RTL (cwd_clamp, instances u_clamp_*) in the always-on domain. Their enable is the
# registered isolation level, low while pwr_iso_en has been seen high. The UPF of the flat netlist lists them with
# -instance, so no tool inserts cells for this strategy.
set_isolation iso_seam_outputs -domain PD_SEAM -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal iso_pass -isolation_sense low -location parent

# POWER STATES
# The package regulator cuts VDD_SEAM while the peer die is parked or absent. Both rails are at the same voltage,
# so there are no level shifters.
add_port_state VDD -state {ON 0.63}
add_port_state VDD_SEAM -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GROUND 0}
create_pst payette_cwd_pst -supplies {VDD VDD_SEAM VSS}
add_pst_state run -pst payette_cwd_pst -state {ON ON GROUND}
add_pst_state seam_off -pst payette_cwd_pst -state {ON OFF GROUND}
