s/^library (lyrebird_sch_SS)/library (lyrebird_sch_FF)/
s/^\(\s*nom_voltage\s*:\s*\)0\.63;/\10.77;/
s/^\(\s*voltage_map("VDD",\s*\)0\.63);/\10.77);/
