#!/usr/bin/env python3
"""A check that names a listed item and then stops on an uncaught error, as a broken check would."""
print("FAIL ir.top.VDD 2.700% 2.25%")
raise RuntimeError("the check stopped before its other items")
