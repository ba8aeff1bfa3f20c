/scan_in\[15\]\|scan_out\[15\]/s/\$cfg_outside/$sch_outside/
