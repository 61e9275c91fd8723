# ppmd run naming for views and reports

# Name the run by the first 12 characters of its finish key, the hash of every input of the flow up
# to the finished database, and the writing script by the first 12 characters of its own hash, since
# the finish key does not cover the scripts that write the views.
proc run_origin {script} {
  set key_file $::build_dir/finish.key
  if {![file readable $key_file]} {
    utl::error FLW 60 "$key_file is missing, so the views cannot name their run"
  }
  set key_in [open $key_file]
  set flow_key [string range [lindex [read $key_in] 0] 0 11]
  close $key_in
  set script_key [string range [lindex [exec sha256sum $script] 0] 0 11]
  return "written by $script (sha256 $script_key) from $::build_dir/6_final.odb of the run with flow key $flow_key"
}
