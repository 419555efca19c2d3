#!/usr/bin/env python3

import re
import sys

# A copy of a finished DEF in which the first N logic cells (synthesis names, _<number>_) are
# renamed as hold repair cells, hold9<number>, everywhere in the file.
path, wanted = sys.argv[1], int(sys.argv[2])
text = open(path).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
names = re.findall(r"\n\s*- (_\d+_) ", text[start:end])[:wanted]
if len(names) < wanted:
    sys.exit(f"only {len(names)} logic cells")
renames = {name: f"hold9{name.strip('_')}" for name in names}
text = re.sub(r"(?<![\w\\])_\d+_(?!\w)", lambda match: renames.get(match.group(0), match.group(0)), text)
open(path, "w").write(text)
print(f"hold damage: {len(renames)} cells renamed as hold cells")
