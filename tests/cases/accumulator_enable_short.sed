# The accumulator clock gate's enable loses its slot term, so a lane loads in cycles where its slot is closed.
s/\(\.enable *(valid\[7\] && line_select\[l\]\) && open\[7\]\[s\])/\1)/
