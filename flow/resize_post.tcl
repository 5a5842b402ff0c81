# After the placement repair: scan_en is held at 0 again, and new cells get their supplies
set_case_analysis 0 [get_ports scan_en]
global_connect
