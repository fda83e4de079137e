foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF).part
file rename -force $::env(VIEWS_LEF).part $::env(VIEWS_LEF)
