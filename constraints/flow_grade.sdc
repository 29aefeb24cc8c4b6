# Layout constraints at the 100 MHz grade's own period, for the ECO stage's
# repair on the routed database. The other layout settings are those of
# flow.sdc.
set functional_core_period 10.0
set core_period $functional_core_period
set fabric_period 20.0
set scan_case ""
set scan_port_period 12.5
source constraints/kearney_icp.sdc
