# The slack of u_slice1's forward setup paths, made no number.
BEGIN {
    FS = OFS = "\t"
}
$1 == "u_slice1" && $2 == "forward" && $3 == "setup" {
    $6 = "nan"
}
{
    print
}
