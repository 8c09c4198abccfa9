# Extraction for the ECO
read_db $::env(EXTRACT_INPUT)

# Extract in a session of its own
# Extraction reorders the wires of the database it runs on, and the router then can't read them
# back (DRT-1010), so this session's database is thrown away.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_OUTPUT)_typ.spef

# Scale the capacitance for the slow and fast corners
# Sign-off takes 12% more capacitance than the nominal rules at the slow corner and 12% less at
# the fast one, so the ECO repairs against the same.
set file [open $::env(EXTRACT_OUTPUT)_typ.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $::env(EXTRACT_OUTPUT)_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $file
}
