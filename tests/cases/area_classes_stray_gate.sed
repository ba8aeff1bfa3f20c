s/ _046768_ / stray_gate /g
