# A spare flop's SE moved from its tie low to scan_en.
s/ ( spare_g00_flop_0 SE )//
s/^\(    - scan_en ( PIN scan_en )\)/\1 ( spare_g00_flop_0 SE )/
