# Nets of ports under case analysis keep all their loads unless named here.
repair_design -case_ports
