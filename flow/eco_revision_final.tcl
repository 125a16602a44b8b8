source [file dirname [info script]]/settings.tcl

# spliced layout as the release 1.2 database
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $results/6_rev_3_spliced.def
save_stage 6_final

# router check of the spliced layout
drt::check_drc -output_file $results/reports/6_rev_check_drc.rpt
