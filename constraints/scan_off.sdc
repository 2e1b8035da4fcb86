# Functional mode (scan_en held at 0)
set_case_analysis 0 [get_ports scan_en]
