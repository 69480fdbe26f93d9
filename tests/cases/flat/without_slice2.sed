/^ *vrf_slice u_slice2 /,/;$/d
