function flush(    text, rest, pin) {
    if (statement ~ /\.(Y|QN)\(dfi_address_p0\[0\]\)/) {
        rest = statement
        text = ""
        while (match(rest, /\.[A-Z][A-Z0-9]*\([^()]*\)/)) {
            pin = substr(rest, RSTART, RLENGTH)
            if (pin !~ /dfi_address_p0/) sub(/\(.*/, "()", pin)
            text = text substr(rest, 1, RSTART - 1) pin
            rest = substr(rest, RSTART + RLENGTH)
        }
        statement = text rest
        opened++
    }
    printf "%s", statement
    statement = ""
}
statement == "" && /^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { statement = $0 "\n"; if (/;$/) flush(); next }
statement != "" { statement = statement $0 "\n"; if (/;$/) flush(); next }
{ print }
END { exit opened != 1 }
