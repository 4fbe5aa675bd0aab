import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(";")
header = re.sub(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port),
                lambda m: "," if m.group(1) and m.group(2) else "", text[:header_end])
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:])
if body == text[header_end:]:
    sys.exit("no output port %s" % port)
sys.stdout.write(header + body)
