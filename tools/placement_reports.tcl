report_failing_paths -format tsv -file $reports/failing_registers.tsv

with_output_to_variable routability {
  check_routability -report_file $reports/congestion.rpt
}
