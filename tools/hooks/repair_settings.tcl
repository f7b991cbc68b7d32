# how far the repairs of placement, clock tree and routed wires go: laypnr prices area against
# period, and by default stops early once the worst end looks out of reach
set_opt_config -area_per_period $::repair_area_per_period -close_reachable $::repair_close_reachable
