# Hand-off constraints of one mode

# Copy the clock gate without its when condition
# The falling arc of the kit's clock gate carries a condition that also
# disables its default arc, so the registers behind a gate held open lose
# their clock and drop out of the mean arrival. Sign-off and flat timing read
# the same run-time correction, so at SS the reference register chosen here
# is the one that sign-off times against.
set copies $::env(KPD_SDC_LIB_COPY)
file mkdir $copies
suppress_message STA 1212
foreach library $::env(KPD_SDC_LIBS) {
  if {[string match *_SEQ_* [file tail $library]]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
      utl::error FLW 993 "[file tail $library]: the clock gate condition was not found"
    }
    set library $copies/[file tail $library]
    set channel [open $library w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $library
}

# Load the final layout and its parasitics
read_db $::env(KPD_SDC_ODB)
read_spef $::env(KPD_SDC_SPEF)

# Read the project's constraints in the asked mode
# They place each port delay at the register nearest the mean clock arrival,
# which needs the propagated tree and the parasitics read first.
set mode $::env(KPD_SDC_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 994 "KPD_SDC_MODE must be func or shift, not $mode"
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(KPD_SDC)

# Report the reference register of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set reference [lindex [at_mean_arrival $name] 3]
  utl::info FLW 995 [format "%s: mean arrival %.1f ps, port delays from %s" \
    $name $mean [get_full_name $reference]]
}

# Write the flat file
set design [[ord::get_db_block] getName]
write_sdc -no_timestamp -digits 4 $::env(KPD_SDC_OUT)
utl::info FLW 996 "wrote the $mode constraints of $design to $::env(KPD_SDC_OUT)"
