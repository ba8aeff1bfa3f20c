s/last_granted\[4 \* g +: 4\] <= chosen\[4 \* g +: 4\];/last_granted[4 * g +: 4] <= chosen[3 * g +: 4];/
