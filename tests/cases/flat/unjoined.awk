# The first net whose resistors meet a pin of u_slice2 keeps only the first of them, on the top's
# side, so the slice's part, which is joined at the pin further down, falls away.
function at_pin(node) {
    return pin != "" && index(node, pin) == 1
}

/^\*NAME_MAP/ {
    names = 1
}
/^\*(PORTS|D_NET)/ {
    names = 0
}
names && $2 == "u_slice2" {
    pin = $1 ":"
}
/^\*RES/ {
    resistors = 1
    kept = 0
}
/^\*END/ {
    resistors = 0
    if (cut) {
        done = 1
    }
}
resistors && !done && NF == 4 && (at_pin($2) || at_pin($3)) {
    if (kept) {
        cut++
        next
    }
    kept = 1
}
{
    print
}
