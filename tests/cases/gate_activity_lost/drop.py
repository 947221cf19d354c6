import sys

# The activity of the power check without the lines of one pin, as if the workload had not
# annotated it. The power table must refuse it rather than take the gate as shut.
source, pin, target = sys.argv[1:]
with open(source) as file:
    lines = file.readlines()
key = pin.replace("/", ".")
kept = [line for line in lines if f"::so::activity({key})" not in line.replace("\\", "")]
if len(kept) == len(lines):
    sys.exit(f"{source} has no line for {pin}")
with open(target, "w") as file:
    file.writelines(kept)
