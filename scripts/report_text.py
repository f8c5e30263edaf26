"""Verdict and output of a check's text report."""

import sys
from pathlib import Path


def finish(lines, problems, name, report=None):
    """Appends the problems and the verdict, prints the text and writes it to the report file, if given."""
    lines.extend(f"ERROR {problem}" for problem in problems)
    lines.append(f"{name}: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(text)
    return 1 if problems else 0
