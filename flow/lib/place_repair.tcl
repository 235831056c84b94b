# Placement timing repair

# Repair setup on the worst tenth of the failing endpoints. That bounds the run
# while the RTL misses the clock; the repair after the tree takes all of them.
repair_timing -setup -setup_margin 0 -repair_tns 10 -verbose
