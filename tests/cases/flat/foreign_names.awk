# Read the file twice: the first time to find the first instance that a net joins, the second to
# print the file with that instance's name changed to one that the netlist lacks.
NR == FNR {
    if (/^\*CONN/) {
        conn = 1
    } else if (conn && /^\*I/ && wanted == "") {
        split($2, parts, ":")
        wanted = parts[1]
    }
    next
}
!renamed && NF == 2 && $1 == wanted {
    print $1 " " $2 "_gone"
    renamed = 1
    next
}
{
    print
}
