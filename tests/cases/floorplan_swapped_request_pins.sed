s/^\( *- \)cpu_req_desc\[3\]\( + NET \)cpu_req_desc\[3\]\( \)/\1cpu_req_desc[4]\2cpu_req_desc[4]\3/
t
s/^\( *- \)cpu_req_desc\[4\]\( + NET \)cpu_req_desc\[4\]\( \)/\1cpu_req_desc[3]\2cpu_req_desc[3]\3/
