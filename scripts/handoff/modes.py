#!/usr/bin/env python3
"""Prints each [[mode]] of a sign-off configuration as NAME=SDC[,SDC...], one a line."""

import sys
import tomllib

with open(sys.argv[1], "rb") as file:
    for mode in tomllib.load(file).get("mode", []):
        print(f"{mode['name']}={','.join(mode['sdc'])}")
