#!/usr/bin/env python3
# ----------------------------------------------------------------------
# plant_fault.py
# Register file copy whose done flag has no reset
# ----------------------------------------------------------------------

import sys
from pathlib import Path

ORIGINAL = """    if (!rst_n)
      done_flag <= 1'b0;
    else if (accept_start)
      done_flag <= 1'b0;"""

FAULTY = """    if (accept_start)
      done_flag <= 1'b0;"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_fault.py REGISTER_FILE COPY")
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if text.count(ORIGINAL) != 1:
        sys.exit(f"plant_fault: the reset of done_flag is not found once in {source}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(ORIGINAL, FAULTY))
    print(f"plant_fault: {copy} has done_flag without its reset")


if __name__ == "__main__":
    main()
