# scan_en left free in the functional mode
/^set_case_analysis 0 \[get_ports {scan_en}\]$/d
