#!/usr/bin/env python3
"""Reciprocal quotient check."""

import argparse
import os
import sys

# Keep numpy's BLAS pool to one thread, since the check does no linear algebra
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

K_FIRST = 64
K_LAST = 1023
WORDS_BITS = 17
RECIPROCAL_BITS = 22
PRODUCT_BITS = 38


def main():
    parser = argparse.ArgumentParser(
        description="Check that (W * (floor(2^shift / K) + 1)) >> shift is floor(W / K), "
                    "and that the low 10 bits of W and q * K differ exactly when K does not "
                    "divide W, for every K from 64 to 1023 and every W below 2^17.")
    parser.add_argument("--shift", type=int, default=27,
                        help="shift of the reciprocal (27 in the design)")
    arguments = parser.parse_args()
    shift = arguments.shift

    words = np.arange(1 << WORDS_BITS, dtype=np.int64)
    passed = 0
    failed = 0
    print(f"checking shift {shift}, K {K_FIRST} to {K_LAST}, W 0 to {(1 << WORDS_BITS) - 1}")

    # Compare every W at once for each K
    for divisor in range(K_FIRST, K_LAST + 1):
        reciprocal = (1 << shift) // divisor + 1

        # Check that the reciprocal fits its register field
        if reciprocal >= 1 << RECIPROCAL_BITS:
            print(f"K {divisor}: reciprocal {reciprocal} does not fit {RECIPROCAL_BITS} bits")
            failed += len(words)
            continue

        # Check that the largest product fits the multiplier's width
        if int(words[-1]) * reciprocal >= 1 << PRODUCT_BITS:
            print(f"K {divisor}: W * reciprocal does not fit {PRODUCT_BITS} bits")
            failed += len(words)
            continue

        quotient = (words * reciprocal) >> shift
        wrong_quotient = quotient != words // divisor

        # Check the remainder test on the low 10 bits of W and q * K
        remainder = ((quotient * divisor) & 1023) != (words & 1023)
        wrong_remainder = remainder != (words % divisor != 0)

        wrong = np.flatnonzero(wrong_quotient | wrong_remainder)
        failed += len(wrong)
        passed += len(words) - len(wrong)

        # Show the first few failures of each K
        for index in wrong[:3]:
            print(f"K {divisor}: W {words[index]} gives q {quotient[index]} and remainder "
                  f"test {int(remainder[index])}, floor(W / K) is {words[index] // divisor}")

        # Report progress every 64 values of K
        if divisor % 64 == 63 or divisor == K_LAST:
            print(f"K up to {divisor}: {passed} passed, {failed} failed so far")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
