# repair_design leaves nets under case analysis alone, so the scan controls are freed for it
unset_case_analysis [get_ports {scan_en scan_mode}]
