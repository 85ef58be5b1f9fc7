# Fault for the floorplan check: the flow's settings ask for another starting utilization
set utilization 0.52
