# ECO extraction

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
source [file join [file dirname [info script]] eco_common.tcl]

# Extract with the updated rules as sign-off does
# Sign-off extracts the DEF in OpenROAD, so the ECO's timing reads parasitics of the same engine and rules.
extract_wires $::env(ECO_SPEF)
