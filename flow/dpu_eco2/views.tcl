# Partition dpu after ECO 2: the view stage, with the layout tool's timing hook (VIEW_HOOK) read first,
# so that the views time each gate as the sign-off timer does

if {![info exists ::env(VIEW_HOOK)] || ![file readable $::env(VIEW_HOOK)]} {
    error "views: no readable timing hook in VIEW_HOOK"
}
source $::env(VIEW_HOOK)
source flow/dpu_eco2/stage.tcl
