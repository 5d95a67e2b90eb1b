#!/usr/bin/env python3
"""Bad copies of the ECO rounds script for check-eco-resume-fail.

Usage: bad_copy.py never|always ROUNDS_SCRIPT OUT
'never' replaces the test of the earlier run's key by false, so that no run resumes; 'always' by true, so
that a run resumes whatever changed. Fails where the test is not found once.
"""
import sys

KEY_TEST = 'if [ -f "$work/rounds.key" ] && [ "$(cat "$work/rounds.key")" = "$key" ]; then'

mode, source, out = sys.argv[1:4]
text = open(source).read()
if text.count(KEY_TEST) != 1:
    sys.exit(f"bad_copy: the key test is found {text.count(KEY_TEST)} times in {source}, not once")
replacement = {"never": "if false; then", "always": "if true; then"}[mode]
open(out, "w").write(text.replace(KEY_TEST, replacement))
