import re
import sys

port = sys.argv[1]
for path in sys.argv[2:]:
    text = open(path).read()
    head, body = text.split(");", 1)
    head = re.sub(rf",\s*{port}\b", "", head, count=1)
    declaration = re.compile(rf"^(\s*)output\s*(\[\d+:\d+\])\s*{port}\s*;\n", re.MULTILINE)
    found = declaration.search(body)
    if not found:
        sys.exit(f"{path}: no output declaration of {port}")
    wire = re.compile(rf"^\s*wire\s*\[\d+:\d+\]\s*{port}\s*;", re.MULTILINE)
    replacement = "" if wire.search(body) else f"{found.group(1)}wire {found.group(2)} {port};\n"
    body = body[:found.start()] + replacement + body[found.end():]
    open(path, "w").write(head + ");" + body)
