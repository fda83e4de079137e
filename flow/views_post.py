import argparse
import re
import sys


def drop_stamp(text, opening):
    # the writer's own stamp on the first line gives way to the project's note
    first, _, rest = text.partition("\n")
    return rest if first.startswith(opening) and "generated-by" in first else text


def finish_lef(text, note):
    text = drop_stamp(text, "#")
    if "\n  OBS" not in text:
        sys.exit("views_post: the abstract has no obstructions")
    if re.search(r"LAYER met5\b", text):
        sys.exit("views_post: the abstract has shapes on met5, which is the chip's")
    return f"# {note}\n" + text


def finish_lib(text, note):
    text = drop_stamp(text, "/*")
    text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{note}";', text, count=1)
    if not count:
        sys.exit("views_post: the timing view has no comment attribute")
    for name in ("VDD", "VSS"):
        if f'pg_pin("{name}")' not in text:
            sys.exit(f"views_post: the timing view has no supply pin {name}")
    return f"/* {note} */\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "lib"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--note", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    text = finish_lef(text, args.note) if args.kind == "lef" else finish_lib(text, args.note)
    with open(args.target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
