/^ *SDFH/ { flops++ }
flops == 100 && !done && /\.SE\(/ {
    sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
    done = 1
}
{ print }
END { exit !done }
