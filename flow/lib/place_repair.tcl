# Placement timing repair

repair_timing_helper -setup
