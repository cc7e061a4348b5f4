# expect: MASK COMPARE FAIL: cannot read the new layout
# The copy stops after its first megabyte, in the middle of a record.
with open(source, "rb") as layout:
    head = layout.read(1 << 20)
with open(target, "wb") as copy:
    copy.write(head)
print("mask case: kept the first %d bytes" % len(head))
