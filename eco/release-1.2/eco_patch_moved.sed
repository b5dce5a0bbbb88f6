# A patch whose source has moved on: the first context line of the first hunk no longer matches
0,/^ /s/^ \(.*\)$/ \1 moved/
