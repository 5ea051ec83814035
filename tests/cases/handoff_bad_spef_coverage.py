"""Drops the parasitics of the second net from a copy of the SPEF."""

import sys

text = open(sys.argv[1]).read()
start = text.index("\n*D_NET *2 ")
end = text.index("*END\n", start) + len("*END\n")
open(sys.argv[2], "w").write(text[:start + 1] + text[end:])
