# expect: missing
# The slice's SPEF not written
rm "$design/link_slice.spef"
