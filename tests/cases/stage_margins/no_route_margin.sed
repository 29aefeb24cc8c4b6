/^set route_setup_margin /d
