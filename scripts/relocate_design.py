#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--source", help="folder that holds the design's RTL and model")
parser.add_argument("--bench", help="folder that holds the bench's files")
parser.add_argument("--cases", help="folder that holds the bench's cases")
parser.add_argument("--only", help="keep this bench run alone")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)
bench = design["bench"]

if args.source:
    design["files"] = [f"{args.source}/{path}" for path in design["files"]]
    design["model"] = f"{args.source}/{design['model']}"

if args.bench:
    bench["files"] = [f"{args.bench}/{path}" for path in bench["files"]]

# the bench reads tests/cases unless +cases names another folder
if args.cases:
    bench["data"] = [args.cases if path == "tests/cases" else path for path in bench["data"]]
    bench["plusargs"] = [f"{words} +cases={args.cases}" for words in bench["plusargs"]]

if args.only:
    bench["plusargs"] = [words for words in bench["plusargs"] if words.split()[0] == f"+test={args.only}"]
    if not bench["plusargs"]:
        sys.exit(f"no bench run +test={args.only} in {args.design}")

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
