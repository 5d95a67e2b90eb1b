#!/usr/bin/env python3
"""Bad copies of the ECO rounds script"""
import sys

KEY_TEST = 'if [ -f "$work/rounds.key" ] && [ "$(cat "$work/rounds.key")" = "$key" ]; then'

# Replace the key test: 'never' resumes no run, 'always' resumes whatever changed
mode, source, out = sys.argv[1:4]
text = open(source).read()
if text.count(KEY_TEST) != 1:
    sys.exit(f"bad_copy: the key test is found {text.count(KEY_TEST)} times in {source}, not once")
replacement = {"never": "if false; then", "always": "if true; then"}[mode]
open(out, "w").write(text.replace(KEY_TEST, replacement))
