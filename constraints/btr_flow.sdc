# ==============================================================================
# btr_flow.sdc : layout flow, scan controls left free
# ==============================================================================
set sdc_mode flow
source [file join [file dirname [info script]] btr_common.sdc]
