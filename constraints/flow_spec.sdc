# Layout constraints at the specification's 12.5 ns core period, for the
# placement report of the paths that the floorplan lengthens. The other
# layout settings are those of flow.sdc.
set functional_core_period 12.5
set core_period $functional_core_period
set fabric_period 20.0
set scan_case ""
source constraints/kearney_icp.sdc
