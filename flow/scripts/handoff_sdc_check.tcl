set_thread_count $::env(HANDOFF_THREADS)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HANDOFF_[string toupper $corner]_LIBERTY_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The file is read from the scratch folder, where no path of the checkout
# resolves, so that a source command left in it fails.
set sdc [file normalize $::env(HANDOFF_MODE_OUT)]
set written [file normalize $::env(HANDOFF_WORK)/[file rootname [file tail $sdc]]_alone.sdc]
cd $::env(HANDOFF_WORK)
read_sdc $sdc
write_sdc $written
