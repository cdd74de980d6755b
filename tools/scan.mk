# The scan shift runs in Poppy on the cell models that scripts/scan_shift.py
# writes from Liberty, so -nospecify and the kit's models are not needed.
SCAN_SIMULATOR ?= poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 3
export SCAN_SIMULATOR
