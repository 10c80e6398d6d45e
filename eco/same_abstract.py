import re
import sys


def blocks(path):
    """The abstract's pins and obstructions as a sorted list of blocks, and the rest in order."""
    text = open(path).read()
    text = re.sub(r"^#.*\n", "", text, flags=re.M)
    pins = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", text, flags=re.M | re.S)
    bodies = sorted(re.findall(r"^  PIN \S+\n.*?^  END \S+\n", text, flags=re.M | re.S))
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return len(pins), bodies, rest


old_count, old_pins, old_rest = blocks(sys.argv[1])
new_count, new_pins, new_rest = blocks(sys.argv[2])
if old_count == 0 or old_pins != new_pins or old_rest != new_rest:
    sys.exit(f"abstract: {sys.argv[2]} differs from {sys.argv[1]} ({old_count} and {new_count} pins)")
print(f"abstract: {sys.argv[2]} equals {sys.argv[1]} but for the order of its {new_count} pins")
