# scan_en and scan_mode stay free, so that repair sees the shift paths at the mission period
set sdc_mode flow
source [file join [file dirname [info script]] common.sdc]
