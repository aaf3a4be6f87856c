# ==============================================================================
# btr_func.sdc : functional mode, scan held off
# ==============================================================================
set sdc_mode func
source [file join [file dirname [info script]] btr_common.sdc]
