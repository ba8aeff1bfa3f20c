s/\(parameter logic \[3:0\] ID_MAJOR = \)4'd[0-9]*,/\14'd2,/
s/\(parameter logic \[3:0\] ID_MINOR = \)4'd[0-9]*,/\14'd0,/
s/\(parameter logic \[3:0\] ID_METAL = \)4'd[0-9]*$/\14'd0/
